#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the four-solver test
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LANES4_BUILD:-$root/build/tests/lanes4}
jobs=${BENCH_JOBS:-8}

cd "$root"
mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --threads 1 --build-jobs "$jobs" \
        --top-module repair_analyzer_lanes4_tb -Mdir "$build/obj" \
        rtl/*.sv \
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        tests/lanes4/repair_analyzer_lanes4_tb.sv > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "FAIL build (see $build/build.log)"
    exit 1
fi

"$build/obj/Vrepair_analyzer_lanes4_tb" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log"
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
[ "$last" = "LANES4 PASS" ]
