#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the solver unit testbench
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${SOLVER_BUILD:-$root/build/tests/solver}
seed=${SEED:-1}
random_jobs=${RANDOM_JOBS:-3000}

mkdir -p "$build"

# Reference results
python3 "$here/solver_model.py" --seed "$seed" --random "$random_jobs" --out "$build/jobs.mem"

# Testbench
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --Mdir "$build/obj" --top-module lane_solver_tb \
    "$here/lane_solver_tb.sv" \
    "$root/rtl/lane_solver.sv" \
    "$root/rtl/lane_solver_prefetch.sv" \
    "$root/rtl/lane_solver_stack.sv" \
    "$root/rtl/lane_solver_slots.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/tb/models/sky130_fd_sc_hd__sdlclkp_4.v" \
    > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/Vlane_solver_tb" +jobs="$build/jobs.mem" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
