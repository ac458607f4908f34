#!/bin/bash
# Both resets together inside a register access, in Verilator and in Icarus Verilog
#
# Builds tests/bench/reset_overlap_probe.sv around the top's RTL with each simulator and runs it at the
# specification's period (1.01725 ns) and at the speed grade's (0.957414 ns). Fails unless every run prints its
# RESET line, its nine OVERLAP lines and PROBE PASS. RTL names another folder of RTL to check (for the bad input).

set -u
out=${OUT:-build/bench-overlap}
rtl_dir=${RTL:-rtl}
cells=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/verilog/stdcell
mkdir -p "$out"

rtl=$(ls "$rtl_dir"/*.v | grep -v -e cgra_tile_blackbox)
models="rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for tool in verilator iverilog; do
    command -v $tool > /dev/null || { echo "FAIL reset_overlap: $tool is not installed"; exit 1; }
done
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || { echo "FAIL reset_overlap: $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v is missing"; exit 1; }

echo "reset_overlap: building with Verilator and Icarus Verilog in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --Mdir "$out/verilator" --top-module reset_overlap_probe -o probe \
    -I"$rtl_dir" $models $rtl tests/bench/reset_overlap_probe.sv > "$out/verilator_build.log" 2>&1 &
verilator_build=$!
iverilog -g2012 -o "$out/icarus.vvp" -s reset_overlap_probe -I"$rtl_dir" $models $rtl \
    tests/bench/reset_overlap_probe.sv > "$out/icarus_build.log" 2>&1 &
icarus_build=$!
status=0
if ! wait $verilator_build; then
    tail -20 "$out/verilator_build.log"
    echo "FAIL reset_overlap: the Verilator build failed"
    status=1
fi
if ! wait $icarus_build; then
    tail -20 "$out/icarus_build.log"
    echo "FAIL reset_overlap: the Icarus build failed"
    status=1
fi
[ $status -eq 0 ] || exit 1

# the four runs side by side

for period in 1.01725 0.957414; do
    "$out/verilator/probe" +period_ns=$period > "$out/verilator_$period.log" 2>&1 &
    vvp -n "$out/icarus.vvp" +period_ns=$period > "$out/icarus_$period.log" 2>&1 &
done
wait

for period in 1.01725 0.957414; do
    for tool in verilator icarus; do
        log="$out/${tool}_$period.log"
        grep -E '^(RESET|OVERLAP|ERROR|PROBE)' "$log" | sed "s/^/reset_overlap: $tool at $period ns: /"
        if [ "$(grep -c '^RESET ' "$log")" != 1 ] || [ "$(grep -c '^OVERLAP ' "$log")" != 9 ]; then
            echo "FAIL reset_overlap: the $tool run at $period ns did not print one RESET line and nine OVERLAP lines"
            status=1
        fi
        if ! grep -q '^PROBE PASS$' "$log"; then
            echo "FAIL reset_overlap: the $tool run at $period ns did not pass"
            tail -3 "$log"
            status=1
        fi
    done
done
[ $status -eq 0 ] || exit 1
echo "PASS reset_overlap: both resets together in each clk cycle of a write, a read and an odd bank write gave only the outcomes that the interface allows, in both simulators at both periods"
