#!/usr/bin/env bash
# ============================================================================
# compare.sh : b0 and c0 bench runs compared cycle for cycle
# ============================================================================
# Usage: compare.sh [NETLIST]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
b0_tests=$root/tests/b0
build=${C0_COMPARE_BUILD:-$root/build/tests/c0_compare}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
cells=${CELL_MODELS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
jobs=${C0_COMPARE_JOBS:-4}
limit_s=${C0_COMPARE_TIMEOUT_S:-600}
first_id=${C0_COMPARE_FIRST_ID:-0x494A0200}

# A netlist synthesized from b0's RTL (a trial of the gating) reads b0's ID
# and runs under b0's testbench, so the second side's revision can be set.
second_rev=${C0_COMPARE_SECOND_REV:-c0}
case $second_rev in
    c0) second_id=${C0_COMPARE_SECOND_ID:-0x494A0300} ;;
    b0) second_id=${C0_COMPARE_SECOND_ID:-0x494A0200} ;;
    *)  echo "usage: C0_COMPARE_SECOND_REV is b0 or c0, not $second_rev" >&2; exit 2 ;;
esac

fail() {
    echo "c0-compare: $*"
    echo "c0-compare: FAIL"
    exit 1
}

if [[ $# -gt 1 ]]; then
    echo "usage: $0 [NETLIST]" >&2
    exit 2
fi
netlist=${1:-}
if [[ -n $netlist ]]; then
    [[ -s $netlist ]] || fail "no netlist $netlist"
    netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
    second_label=${C0_COMPARE_LABEL:-$second_rev-netlist}
else
    second_label=${C0_COMPARE_LABEL:-$second_rev-rtl}
fi

start=$SECONDS
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
for revision in b0 c0; do
    rm -rf "$build/src/$revision"
    "$root/eco/$revision/apply.sh" "$build/src/$revision" > "$build/apply.$revision.log" 2>&1 \
        || { tail -n 10 "$build/apply.$revision.log"; fail "the $revision series does not apply"; }
done
sources=("$build/src/b0" "$build/src/$second_rev")
labels=(b0 "$second_label")

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# The netlist side reads the kit's cell models in place of the RTL and the
# behavioural gate of tb/models. The models run functional and without unit
# delays. The SRAM macro keeps its cycle model.
sides=(first second)
for index in 0 1; do
    source=${sources[index]}
    binaries=$build/bin/${sides[index]}
    rm -rf "$binaries"
    options=""
    if [[ $index -eq 1 && -n $netlist ]]; then
        files=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
               "$source/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$netlist"
               "$source/tb/repair_analyzer_tb.sv")
        options="-DFUNCTIONAL -DUNIT_DELAY="
    else
        files=("$source"/rtl/*.sv "$source"/tb/models/*.v "$source/tb/repair_analyzer_tb.sv")
    fi
    MUTANT_BUILD_JOBS=$jobs MUTANT_BUILD_ARGS=$options "$simulator" repair_analyzer_tb "$binaries" "${files[@]}" \
        || fail "the ${labels[index]} bench was not built"
    MUTANT_BUILD_JOBS=$jobs MUTANT_BUILD_ARGS=$options "$simulator" bench_trace "$binaries" "${files[@]}" \
        "$b0_tests/bench_trace.sv" || fail "the ${labels[index]} traced bench was not built"
done
echo "c0-compare: sources and testbenches ready in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run has its own folder with a link to its revision's cases, and gets
# exactly the bench's plusargs with the period last.
mapfile -t runs < <(python3 "$b0_tests/compare.py" runs "${sources[0]}/design.json")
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
echo "c0-compare: ${#runs[@]} runs of each side done in $((SECONDS - start)) s"
echo

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 "$b0_tests/compare.py" compare "$build/runs/first" "$build/runs/second" \
    --design "${sources[0]}/design.json" "${sources[1]}/design.json" \
    --labels "${labels[@]}" --first-id "$first_id" --second-id "$second_id" \
    || fail "see $build/runs"
echo "c0-compare: PASS in $((SECONDS - start)) s"
