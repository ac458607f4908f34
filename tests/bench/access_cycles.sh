#!/bin/bash
# Cycle counts of one register access in Verilator and in Icarus Verilog
#
# Builds the top bench on the RTL with each simulator, inside tests/bench/access_probe.sv, runs
# +test=regport at +period_ns=PERIOD_NS (1.01725 unless given) and prints the probe's lines from each, one for
# each of the first three accesses. Fails
# unless both print them and the counts agree. BENCH names another copy of the bench to measure.

set -u
out=${OUT:-build/bench-access}
bench=${BENCH:-tests/bench/cgra_top_bench.sv}
period=${PERIOD_NS:-1.01725}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

rtl=$(ls rtl/*.v | grep -v -e cgra_tile_blackbox)
models="rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
args="+test=regport +seed=4 +period_ns=$period"

for tool in verilator icarus; do
    command -v $([ $tool = icarus ] && echo iverilog || echo verilator) > /dev/null || { echo "FAIL access_cycles: $tool is not installed"; exit 1; }
done

echo "access_cycles: building with Verilator in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out/verilator" --top-module access_probe -o bench \
        -Irtl -Itests/bench $models $rtl "$bench" tests/bench/access_probe.sv \
        > "$out/verilator_build.log" 2>&1; then
    tail -20 "$out/verilator_build.log"
    echo "FAIL access_cycles: the Verilator build failed"
    exit 1
fi

echo "access_cycles: building with Icarus Verilog"
if ! iverilog -g2012 -o "$out/icarus.vvp" -s access_probe -Irtl -Itests/bench $models $rtl "$bench" \
        tests/bench/access_probe.sv > "$out/icarus_build.log" 2>&1; then
    tail -20 "$out/icarus_build.log"
    echo "FAIL access_cycles: the Icarus build failed"
    exit 1
fi

echo "access_cycles: running $args"
"$out/verilator/bench" $args > "$out/verilator_run.log" 2>&1
vvp -n "$out/icarus.vvp" $args > "$out/icarus_run.log" 2>&1

status=0
for tool in verilator icarus; do
    line=$(grep '^ACCESS ' "$out/${tool}_run.log")
    if [ "$(grep -c '^ACCESS ' "$out/${tool}_run.log")" != 3 ]; then
        echo "FAIL access_cycles: $tool did not print three ACCESS lines"
        status=1
    elif ! grep -q '^BENCH PASS' "$out/${tool}_run.log"; then
        echo "FAIL access_cycles: the $tool run did not pass"
        status=1
    fi
    echo "${line:-none}" | sed "s/^/access_cycles: $tool: /"
    eval "${tool}_line=\"\$line\""
done
[ $status -eq 0 ] || exit 1
if [ "$verilator_line" != "$icarus_line" ]; then
    echo "FAIL access_cycles: Verilator and Icarus Verilog count the access differently"
    exit 1
fi
echo "PASS access_cycles: both simulators give the same counts"
