#!/usr/bin/env bash
# ============================================================================
# run.sh : mutant campaign on the b0 RTL change
# ============================================================================
# Usage: run.sh [MUTANT...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${B0_MUTANT_BUILD:-$root/build/tests/b0_mutants}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
jobs=${B0_MUTANT_JOBS:-4}
source=${B0_SOURCE:-}

fail() {
    echo "b0-mutants: $*"
    echo "b0-mutants: FAIL"
    exit 1
}

start=$SECONDS
mkdir -p "$build"

# b0 sources
if [[ -z $source ]]; then
    source=$build/src
    rm -rf "$source"
    "$root/eco/b0/apply.sh" "$source" > "$build/apply.log" 2>&1 \
        || { tail -n 10 "$build/apply.log"; fail "the b0 series does not apply"; }
fi

# Instrumented copy
copy=$build/copy
python3 "$here/mutants.py" "$source" "$copy" || fail "no instrumented copy of $source"

# Testbenches
# The top-level testbench builds the three-solver top (shared list ports),
# the smoke test and the four-solver test the direct one.
binaries=$build/bin
rm -rf "$binaries"
sources=("$copy"/rtl/*.sv "$copy"/tb/models/*.v)
MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_tb "$binaries" "${sources[@]}" \
    "$copy/tb/repair_analyzer_tb.sv" || fail "the testbench was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" top_smoke_tb "$binaries" "${sources[@]}" \
    "$copy/tests/top/top_smoke_tb.sv" || fail "the top smoke test was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_lanes4_tb "$binaries" "${sources[@]}" \
    "$copy/tests/lanes4/repair_analyzer_lanes4_tb.sv" || fail "the four-solver test was not built"
echo "b0-mutants: copy and testbenches ready in $((SECONDS - start)) s"

# Runs
rm -rf "$build/logs"
python3 "$here/campaign.py" --copy "$copy" --bin "$binaries" --logs "$build/logs" --jobs "$jobs" "$@" \
    || fail "see $build/logs"
echo "b0-mutants: PASS in $((SECONDS - start)) s"
