#!/usr/bin/env bash
# ============================================================================
# gate_mutants.sh : mutant campaign on c0's must-repair clock gate
# ============================================================================
# Usage: gate_mutants.sh [MUTANT...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${C0_GATE_MUTANT_BUILD:-$root/build/tests/c0_gate_mutants}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
jobs=${C0_GATE_MUTANT_JOBS:-4}
source=${C0_GATE_SOURCE:-}

fail() {
    echo "gate-mutants: $*"
    echo "gate-mutants: FAIL"
    exit 1
}

start=$SECONDS
mkdir -p "$build"

# c0 sources
if [[ -z $source ]]; then
    source=$build/src
    rm -rf "$source"
    "$root/eco/c0/apply.sh" "$source" > "$build/apply.log" 2>&1 \
        || { tail -n 10 "$build/apply.log"; fail "the c0 series does not apply"; }
fi
[[ -d $source/rtl ]] || fail "no sources in $source"

# Instrumented copy
copy=$build/copy
python3 "$here/gate_mutants.py" "$source" "$copy" || fail "no instrumented copy of $source"

# Testbenches
# The top-level testbench builds the three-solver top, the smoke test and
# the four-solver test the direct one, and the front-end test one lane. The
# top-level testbench runs inside the bound check of the pass gates' open
# cycles, which judges the workload run.
binaries=$build/bin
rm -rf "$binaries"
sources=("$copy"/rtl/*.sv "$copy"/tb/models/*.v)
MUTANT_BUILD_JOBS=$jobs "$simulator" pass_gate_bound "$binaries" "${sources[@]}" \
    "$copy/tb/repair_analyzer_tb.sv" "$here/pass_gate_bound.sv" || fail "the testbench was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" top_smoke_tb "$binaries" "${sources[@]}" \
    "$copy/tests/top/top_smoke_tb.sv" || fail "the top smoke test was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_lanes4_tb "$binaries" "${sources[@]}" \
    "$copy/tests/lanes4/repair_analyzer_lanes4_tb.sv" || fail "the four-solver test was not built"
lane=()
for name in plane_lane lane_ecc_filter lane_compressor lane_count lane_list lane_must_repair sram_512x32 clock_gate; do
    lane+=("$copy/rtl/$name.sv")
done
MUTANT_BUILD_JOBS=$jobs "$simulator" plane_lane_tb "$binaries" "${lane[@]}" "$copy"/tb/models/*.v \
    "$copy/tests/frontend/plane_lane_tb.sv" || fail "the front-end test was not built"
python3 "$copy/tests/frontend/lane_reference.py" --out "$build/frontend" --seed 1 > "$build/frontend.log" 2>&1 \
    || { tail -n 10 "$build/frontend.log"; fail "no front-end stimulus"; }
echo "gate-mutants: copy and testbenches ready in $((SECONDS - start)) s"

# Runs
rm -rf "$build/logs"
python3 "$here/gate_campaign.py" --copy "$copy" --bin "$binaries" --frontend "$build/frontend" \
    --logs "$build/logs" --jobs "$jobs" "$@" \
    || fail "see $build/logs"
echo "gate-mutants: PASS in $((SECONDS - start)) s"
