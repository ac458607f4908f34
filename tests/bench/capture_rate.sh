#!/bin/bash
# Register-port capture and column rate tests

# A failed run exits 1 and a run that cannot be made exits 2, so that a check of a bad input can tell them apart.
set -u
out=${OUT:-build/bench-capture-rate}
rtl_dir=${RTL:-rtl}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
tests=${*:-regport bubbles}
mkdir -p "$out"

# tools and inputs
for tool in verilator iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL capture_rate: $tool is not installed"; exit 2; }
done
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || { echo "FAIL capture_rate: $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v is missing"; exit 2; }
ls "$rtl_dir"/cgra_top.v > /dev/null || { echo "FAIL capture_rate: no RTL in $rtl_dir"; exit 2; }
for test in $tests; do
    [ -f "tests/cases/$test.hex" ] || { echo "FAIL capture_rate: tests/cases/$test.hex is missing"; exit 2; }
    [ "$(grep -c "\"+test=$test " designs/cgra_top.json)" = 1 ] || { echo "FAIL capture_rate: designs/cgra_top.json has no single plusargs line for $test"; exit 2; }
done

rtl=$(ls "$rtl_dir"/*.v | grep -v -e cgra_tile_blackbox)
models="rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# build both simulators side by side
echo "capture_rate: building the bench on $rtl_dir with Verilator and Icarus Verilog in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out/verilator" --top-module cgra_top_bench -o bench \
    -I"$rtl_dir" $models $rtl tests/bench/cgra_top_bench.sv > "$out/verilator_build.log" 2>&1 &
verilator_build=$!
iverilog -g2012 -o "$out/icarus.vvp" -s cgra_top_bench -I"$rtl_dir" $models $rtl tests/bench/cgra_top_bench.sv \
    > "$out/icarus_build.log" 2>&1 &
icarus_build=$!
status=0
if ! wait $verilator_build; then
    tail -20 "$out/verilator_build.log"
    echo "FAIL capture_rate: the Verilator build failed"
    status=2
fi
if ! wait $icarus_build; then
    tail -20 "$out/icarus_build.log"
    echo "FAIL capture_rate: the Icarus build failed"
    status=2
fi
[ $status -eq 0 ] || exit 2

# run every test in both simulators at once
for test in $tests; do
    args=$(grep -o "\"+test=$test [^\"]*\"" designs/cgra_top.json | tr -d '"')
    echo "capture_rate: running $args"
    "$out/verilator/bench" $args > "$out/verilator_$test.log" 2>&1 &
    vvp -n "$out/icarus.vvp" $args > "$out/icarus_$test.log" 2>&1 &
done
wait

# Keep the bench's own lines, without the simulators' notes on $finish and on the short script file.
bench_lines() {
    grep -v -e '^- ' -e '\$finish called' -e '^WARNING: .*\$readmemh' "$1"
}

# Keep the lines of the capture and rate parts and the verdict. The rest of bubbles runs with random ready and gaps,
# which the two simulators draw differently.
result_lines() {
    bench_lines "$1" | grep -E '^(cfg_rst_n|cfg_req|RATE|ERROR|BENCH)'
}

# count the lines of a run that match a pattern
expect_lines() {
    if [ "$(bench_lines "$1" | grep -c -e "$2")" != "$3" ]; then
        echo "FAIL capture_rate: $1 does not hold $3 lines matching '$2'"
        status=1
    fi
}

for test in $tests; do
    for tool in verilator icarus; do
        log="$out/${tool}_$test.log"
        result_lines "$log" | sed "s/^/capture_rate: $tool $test: /"
        if grep -q '^BENCH PASS$' "$log"; then
            case $test in
                regport)
                    expect_lines "$log" '^cfg_rst_n .* trials' 2
                    expect_lines "$log" '^cfg_req sampled at 1 ' 6
                    expect_lines "$log" '^cfg_req sampled at 0 ' 6
                    expect_lines "$log" '^cfg_req at 1 only at the first .* not seen, as specified' 1
                    ;;
                bubbles)
                    expect_lines "$log" '^RATE ' 3
                    ;;
            esac
        elif grep -q '^BENCH FAIL' "$log"; then
            echo "FAIL capture_rate: the $tool run of $test failed"
            status=1
        else
            tail -5 "$log"
            echo "FAIL capture_rate: the $tool run of $test ended without a verdict"
            exit 2
        fi
    done
    if ! diff <(result_lines "$out/verilator_$test.log") <(result_lines "$out/icarus_$test.log") > "$out/$test.diff"; then
        head -20 "$out/$test.diff"
        echo "FAIL capture_rate: Verilator and Icarus Verilog print different lines for $test"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
echo "PASS capture_rate: $tests pass in Verilator and Icarus Verilog with the same lines"
