#!/usr/bin/env bash
# ============================================================================
# compare.sh : c1 and d0 bench runs compared region by region
# ============================================================================
# Usage: compare.sh [NETLIST]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${D0_COMPARE_BUILD:-$root/build/tests/d0_compare}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
cells=${CELL_MODELS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
jobs=${D0_COMPARE_JOBS:-4}
limit_s=${D0_COMPARE_TIMEOUT_S:-600}
first_id=0x494A0301
second_id=0x494A0400

fail() {
    echo "d0-compare: $*"
    echo "d0-compare: FAIL"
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
    second_label=${D0_COMPARE_LABEL:-d0-netlist}
else
    second_label=${D0_COMPARE_LABEL:-d0-rtl}
fi

start=$SECONDS
mkdir -p "$build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# D0_COMPARE_SECOND_SOURCE can name a d0 source tree in place of the series,
# for instance a damaged copy that the check must fail on. The two series
# apply side by side.
rm -rf "$build/src/c1"
"$root/eco/c1/apply.sh" "$build/src/c1" > "$build/apply.c1.log" 2>&1 &
c1_apply=$!
if [[ -n ${D0_COMPARE_SECOND_SOURCE:-} ]]; then
    [[ -d $D0_COMPARE_SECOND_SOURCE/rtl ]] || fail "no source tree $D0_COMPARE_SECOND_SOURCE"
    second_source=$(cd "$D0_COMPARE_SECOND_SOURCE" && pwd)
else
    rm -rf "$build/src/d0"
    "$root/eco/d0/apply.sh" "$build/src/d0" > "$build/apply.d0.log" 2>&1 \
        || { tail -n 10 "$build/apply.d0.log"; fail "the d0 series does not apply"; }
    second_source=$build/src/d0
fi
wait "$c1_apply" || { tail -n 10 "$build/apply.c1.log"; fail "the c1 series does not apply"; }
sources=("$build/src/c1" "$second_source")
labels=(c1 "$second_label")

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
    MUTANT_BUILD_JOBS=$jobs MUTANT_BUILD_ARGS=$options "$simulator" region_trace "$binaries" "${files[@]}" \
        "$here/region_trace.sv" || fail "the ${labels[index]} traced bench was not built"
done
echo "d0-compare: sources and testbenches ready in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run of design.json and of sign-off's extra bench on both sides, each
# in its own folder with a link to its revision's cases
mapfile -t runs < <(python3 "$here/region_compare.py" runs "${sources[0]}/design.json")
[[ ${#runs[@]} -gt 0 ]] || fail "no bench runs in ${sources[0]}"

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
            [[ $kind == traced ]] && executable=$binaries/region_trace
            simulate "$folder" "$kind" "$executable" "${plusargs[@]}" &
        done
    done
done
wait
echo "d0-compare: ${#runs[@]} runs of each side done in $((SECONDS - start)) s"
echo

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 "$here/region_compare.py" compare "$build/runs/first" "$build/runs/second" \
    --design "${sources[0]}/design.json" "${sources[1]}/design.json" \
    --labels "${labels[@]}" --first-id "$first_id" --second-id "$second_id" \
    || fail "see $build/runs"
echo "d0-compare: PASS in $((SECONDS - start)) s"
