#!/usr/bin/env bash
# ============================================================================
# run.sh : mutant campaign on the c1 RTL change
# ============================================================================
# Usage: run.sh [MUTANT...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${C1_MUTANT_BUILD:-$root/build/tests/c1_mutants}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
jobs=${C1_MUTANT_JOBS:-4}
source=${C1_SOURCE:-}

fail() {
    echo "c1-mutants: $*"
    echo "c1-mutants: FAIL"
    exit 1
}

start=$SECONDS
mkdir -p "$build"

# c1 sources
if [[ -z $source ]]; then
    source=$build/src
    rm -rf "$source"
    "$root/eco/c1/apply.sh" "$source" > "$build/apply.log" 2>&1 \
        || { tail -n 10 "$build/apply.log"; fail "the c1 series does not apply"; }
fi

# Instrumented copy
copy=$build/copy
python3 "$here/mutants.py" "$source" "$copy" || fail "no instrumented copy of $source"

# Testbenches
binaries=$build/bin
rm -rf "$binaries"
sources=("$copy"/rtl/*.sv "$copy"/tb/models/*.v)
MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_tb "$binaries" "${sources[@]}" \
    "$copy/tb/repair_analyzer_tb.sv" || fail "the testbench was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" top_smoke_tb "$binaries" "${sources[@]}" \
    "$copy/tests/top/top_smoke_tb.sv" || fail "the top smoke test was not built"
MUTANT_BUILD_JOBS=$jobs "$simulator" ecc_flag_probe "$binaries" "${sources[@]}" \
    "$copy/tb/repair_analyzer_tb.sv" "$here/ecc_flag_probe.sv" || fail "the flag probe was not built"
echo "c1-mutants: copy and testbenches ready in $((SECONDS - start)) s"

# Runs
rm -rf "$build/logs"
python3 "$here/campaign.py" --copy "$copy" --bin "$binaries" --logs "$build/logs" --jobs "$jobs" "$@" \
    || fail "see $build/logs"
echo "c1-mutants: PASS in $((SECONDS - start)) s"
