#!/bin/bash
# Patched bench on the frozen RTL

set -u
out=${OUT:-build/cgra_top_eco/frozen_bench}
source_dir=${SOURCE_DIR:-build/cgra_top_eco/source}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
mkdir -p "$out"

# Build the release 1.1 bench on release 1.0's RTL
echo "frozen_bench: building in $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j 2 --build-jobs 2 --top-module cgra_top_bench \
        --Mdir "$out/obj" -o bench "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/models/*.v \
        ${RTL_DIR:-rtl}/*.v "$source_dir/tests/bench/cgra_top_bench.sv" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "FAIL frozen_bench: the bench did not build"
    exit 1
fi

# Run the START-at-done test, whose release 1.0 misses are the four edges from the START's on
timeout 120 "$out/obj/bench" +test=start_at_done +seed=12 +cfg_period_ns=0.87 +cases=$source_dir/tests/cases \
    +period_ns=1.01725 > "$out/run.log" 2>&1
grep -E '^START at edge|^BENCH' "$out/run.log"
missed=$(grep -oE '^ERROR at cycle [0-9]+ \([0-9]+\): done -?[0-9]+ edges' "$out/run.log" | grep -oE 'done -?[0-9]+' | cut -d' ' -f2 | tr '\n' ' ')
if ! grep -q '^BENCH FAIL' "$out/run.log" || [ "$missed" != "0 1 2 3 " ]; then
    echo "FAIL frozen_bench: release 1.0 missed the done rule at offsets '${missed}', expected '0 1 2 3 '"
    exit 1
fi
echo "PASS frozen_bench: release 1.0 fails the test exactly at offsets 0 to 3 from the START"
