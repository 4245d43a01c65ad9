#!/usr/bin/env bash
# ============================================================================
# compare.sh : eco1 and b0 bench runs compared cycle for cycle
# ============================================================================
# Usage: compare.sh [FIRST_SOURCE SECOND_SOURCE]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${B0_COMPARE_BUILD:-$root/build/tests/b0_compare}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
jobs=${B0_COMPARE_JOBS:-4}
limit_s=${B0_COMPARE_TIMEOUT_S:-600}
first_id=${B0_COMPARE_FIRST_ID:-0x494A0101}
second_id=${B0_COMPARE_SECOND_ID:-0x494A0200}

fail() {
    echo "b0-compare: $*"
    echo "b0-compare: FAIL"
    exit 1
}

start=$SECONDS
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [[ $# -eq 2 ]]; then
    [[ -d $1 && -d $2 ]] || fail "no source folder $1 or $2"
    sources=("$(cd "$1" && pwd)" "$(cd "$2" && pwd)")
    labels=("$(basename "${sources[0]}")" "$(basename "${sources[1]}")")
elif [[ $# -eq 0 ]]; then
    labels=(eco1 b0)
    sources=("$build/src/eco1" "$build/src/b0")
    for index in 0 1; do
        rm -rf "${sources[index]}"
        "$root/eco/${labels[index]}/apply.sh" "${sources[index]}" > "$build/apply.${labels[index]}.log" 2>&1 \
            || { tail -n 10 "$build/apply.${labels[index]}.log"; fail "the ${labels[index]} series does not apply"; }
    done
else
    echo "usage: $0 [FIRST_SOURCE SECOND_SOURCE]" >&2
    exit 2
fi

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# Each revision gets the bench alone and the bench under the trace top, so
# the runs can show that the extra top leaves the bench's output as it was.
sides=(first second)
for index in 0 1; do
    source=${sources[index]}
    binaries=$build/bin/${sides[index]}
    rm -rf "$binaries"
    files=("$source"/rtl/*.sv "$source"/tb/models/*.v "$source/tb/repair_analyzer_tb.sv")
    MUTANT_BUILD_JOBS=$jobs "$simulator" repair_analyzer_tb "$binaries" "${files[@]}" \
        || fail "the ${labels[index]} bench was not built"
    MUTANT_BUILD_JOBS=$jobs "$simulator" bench_trace "$binaries" "${files[@]}" "$here/bench_trace.sv" \
        || fail "the ${labels[index]} traced bench was not built"
done
echo "b0-compare: sources and testbenches ready in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run has a folder of its own, where the bench finds its cases through
# a link and the trace top writes its file, so the command line is exactly
# the bench's: the run's plusargs with the period last.
mapfile -t runs < <(python3 "$here/compare.py" runs "${sources[0]}/design.json")
[[ ${#runs[@]} -gt 0 ]] || fail "no bench runs in ${sources[0]}/design.json"

simulate() {
    local folder=$1 kind=$2 executable=$3
    shift 3
    (cd "$folder" && timeout "$limit_s" "$executable" "$@" +period_ns=12 > "$kind.log" 2>&1)
    echo $? > "$folder/$kind.status"
}

rm -rf "$build/runs"
for index in 0 1; do
    binaries=$build/bin/${sides[index]}
    for run in "${runs[@]}"; do
        name=${run%%$'\t'*}
        read -r -a plusargs <<< "${run#*$'\t'}"
        folder=$build/runs/${sides[index]}/$name
        mkdir -p "$folder"
        ln -s "${sources[index]}/tests" "$folder/tests"
        for kind in traced plain; do
            while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
                wait -n
            done
            executable=$binaries/repair_analyzer_tb
            [[ $kind == traced ]] && executable=$binaries/bench_trace
            simulate "$folder" "$kind" "$executable" "${plusargs[@]}" &
        done
    done
done
wait
echo "b0-compare: ${#runs[@]} runs of each revision done in $((SECONDS - start)) s"
echo

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 "$here/compare.py" compare "$build/runs/first" "$build/runs/second" \
    --design "${sources[0]}/design.json" "${sources[1]}/design.json" \
    --labels "${labels[@]}" --first-id "$first_id" --second-id "$second_id" \
    || fail "see $build/runs"
echo "b0-compare: PASS in $((SECONDS - start)) s"
