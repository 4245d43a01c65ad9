#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the plane front-end testbench
# ============================================================================

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FRONTEND_BUILD:-$root/build/tests/frontend}
seed=${SEED:-1}

mkdir -p "$build"

# Stimulus and expected results
python3 "$here/lane_reference.py" --out "$build" --seed "$seed"

# Lint of the RTL
rtl=(plane_lane lane_compressor lane_count lane_list lane_must_repair sram_512x32 clock_gate)
rtl_files=()
for name in "${rtl[@]}"; do
    rtl_files+=("$root/rtl/$name.sv")
done
models=("$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v")

verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-LATCH \
    --top-module plane_lane "${rtl_files[@]}" "${models[@]}" \
    > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

# Build
verilator --binary --timing --timescale 1ns/1ps --top-module plane_lane_tb \
    --Mdir "$build/obj" --build-jobs 4 --threads 1 -Wno-WIDTHEXPAND -Wno-LATCH \
    "${rtl_files[@]}" "${models[@]}" "$here/plane_lane_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run
"$build/obj/Vplane_lane_tb" +stim="$build/stim.mem" +expect="$build/expect.mem" \
    +verilator+seed+"$seed" | tee "$build/sim.log"
grep -q '^PASS' "$build/sim.log"
