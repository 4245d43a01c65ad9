#!/usr/bin/env bash
# ============================================================================
# compare.sh : c0 and c1 bench runs compared cycle for cycle
# ============================================================================
# Usage: compare.sh [NETLIST]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
b0_tests=$root/tests/b0
build=${C1_COMPARE_BUILD:-$root/build/tests/c1_compare}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
cells=${CELL_MODELS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
jobs=${C1_COMPARE_JOBS:-4}
limit_s=${C1_COMPARE_TIMEOUT_S:-600}
first_id=0x494A0300
second_id=0x494A0301

fail() {
    echo "c1-compare: $*"
    echo "c1-compare: FAIL"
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
    second_label=${C1_COMPARE_LABEL:-c1-netlist}
else
    second_label=${C1_COMPARE_LABEL:-c1-rtl}
fi

start=$SECONDS
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# C1_COMPARE_SECOND_SOURCE can name a c1 source tree in place of the series,
# for instance a damaged copy that the check must fail on
rm -rf "$build/src/c0"
"$root/eco/c0/apply.sh" "$build/src/c0" > "$build/apply.c0.log" 2>&1 \
    || { tail -n 10 "$build/apply.c0.log"; fail "the c0 series does not apply"; }
if [[ -n ${C1_COMPARE_SECOND_SOURCE:-} ]]; then
    [[ -d $C1_COMPARE_SECOND_SOURCE/rtl ]] || fail "no source tree $C1_COMPARE_SECOND_SOURCE"
    second_source=$(cd "$C1_COMPARE_SECOND_SOURCE" && pwd)
else
    rm -rf "$build/src/c1"
    "$root/eco/c1/apply.sh" "$build/src/c1" > "$build/apply.c1.log" 2>&1 \
        || { tail -n 10 "$build/apply.c1.log"; fail "the c1 series does not apply"; }
    second_source=$build/src/c1
fi
sources=("$build/src/c0" "$second_source")
labels=(c0 "$second_label")

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# The netlist side reads the kit's cell models in place of the RTL and the
# behavioural gate of tb/models, functional and without unit delays. The
# SRAM macro keeps its cycle model.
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
echo "c1-compare: sources and testbenches ready in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run of c0's list on both sides, and c1's own runs on the second side
# alone. The lists are those of design.json and of sign-off's extra bench.
# Each run has its own folder with a link to its revision's cases.
mapfile -t runs < <(python3 "$here/trace_compare.py" runs "${sources[0]}/design.json")
[[ ${#runs[@]} -gt 0 ]] || fail "no bench runs in ${sources[0]}"
mapfile -t second_runs < <(python3 "$here/trace_compare.py" runs "${sources[1]}/design.json")
[[ ${#second_runs[@]} -ge ${#runs[@]} ]] || fail "c1 lists fewer bench runs than c0"

simulate() {
    local folder=$1 kind=$2 executable=$3
    shift 3
    (cd "$folder" && timeout "$limit_s" "$executable" "$@" +period_ns=12 > "$kind.log" 2>&1)
    echo $? > "$folder/$kind.status"
}

rm -rf "$build/runs"
for index in 0 1; do
    binaries=$build/bin/${sides[index]}
    list=("${runs[@]}")
    [[ $index -eq 1 ]] && list=("${second_runs[@]}")
    for run in "${list[@]}"; do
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
echo "c1-compare: ${#runs[@]} runs of each side and $((${#second_runs[@]} - ${#runs[@]})) of c1 alone done" \
     "in $((SECONDS - start)) s"
echo

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 "$here/trace_compare.py" compare "$build/runs/first" "$build/runs/second" \
    --design "${sources[0]}/design.json" "${sources[1]}/design.json" --cases "${sources[1]}/tests/cases" \
    --labels "${labels[@]}" --first-id "$first_id" --second-id "$second_id" \
    || fail "see $build/runs"
echo "c1-compare: PASS in $((SECONDS - start)) s"
