#!/usr/bin/env bash
# ============================================================================
# run.sh : mutant campaign on the d0 RTL change
# ============================================================================
# Usage: run.sh [MUTANT...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${D0_MUTANT_BUILD:-$root/build/tests/d0_mutants}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
jobs=${D0_MUTANT_JOBS:-4}
source=${D0_SOURCE:-}

fail() {
    echo "d0-mutants: $*"
    echo "d0-mutants: FAIL"
    exit 1
}

start=$SECONDS
mkdir -p "$build"
build=$(cd "$build" && pwd)

# d0 sources
if [[ -z $source ]]; then
    source=$build/src
    rm -rf "$source"
    "$root/eco/d0/apply.sh" "$source" > "$build/apply.log" 2>&1 \
        || { tail -n 10 "$build/apply.log"; fail "the d0 series does not apply"; }
fi

# Instrumented copy and its variants
copy=$build/copy
python3 "$here/mutants.py" "$source" "$copy" || fail "no instrumented copy of $source"

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# One set for the shared build and one for each variant. The top smoke test
# and the four-solver test set LANES themselves, and are still built from
# each variant so that every mutant meets every test.
binaries=$build/bin
rm -rf "$binaries"
builds=(shared)
for variant in "$copy"/variants/*/; do
    [[ -d $variant ]] && builds+=("$(basename "$variant")")
done
for name in "${builds[@]}"; do
    rtl=$copy/rtl
    [[ $name != shared ]] && rtl=$copy/variants/$name/rtl
    sources=("$rtl"/*.sv "$copy"/tb/models/*.v)
    folder=$binaries/$name
    MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_tb "$folder" "${sources[@]}" \
        "$copy/tb/repair_analyzer_tb.sv" || fail "the testbench of $name was not built"
    MUTANT_BUILD_JOBS=$jobs "$simulator" top_smoke_tb "$folder" "${sources[@]}" \
        "$copy/tests/top/top_smoke_tb.sv" || fail "the top smoke test of $name was not built"
    MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_lanes4_tb "$folder" "${sources[@]}" \
        "$copy/tests/lanes4/repair_analyzer_lanes4_tb.sv" || fail "the four-solver test of $name was not built"
done
echo "d0-mutants: copy and ${#builds[@]} sets of testbenches ready in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
rm -rf "$build/logs"
python3 "$here/campaign.py" --copy "$copy" --bin "$binaries" --logs "$build/logs" --jobs "$jobs" "$@" \
    || fail "see $build/logs"
echo "d0-mutants: PASS in $((SECONDS - start)) s"
