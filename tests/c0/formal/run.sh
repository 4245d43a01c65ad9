#!/usr/bin/env bash
# ============================================================================
# run.sh : c0 front end proved against b0 by register correspondence
# ============================================================================
# Usage: run.sh BUILD_DIR [B0_SOURCES C0_SOURCES]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

if [[ $# -ne 1 && $# -ne 3 ]]; then
    echo "usage: $0 BUILD_DIR [B0_SOURCES C0_SOURCES]" >&2
    exit 2
fi
build=$(mkdir -p "$1" && cd "$1" && pwd)

# Front end, its stand-ins and its checkers
top=${FORMAL_TOP:-plane_lane}
read -r -a rtl_units <<< "${FORMAL_UNITS:-plane_lane lane_ecc_filter lane_compressor lane_count lane_list lane_must_repair}"
read -r -a stand_ins <<< "${FORMAL_STAND_INS:-sram_512x32}"
read -r -a checkers <<< "${FORMAL_CHECKERS:-input_rules lane_invariants}"
gate_type=${FORMAL_GATE_TYPE:-clock_gate}
time_limit=${FORMAL_TIME_LIMIT:-3600}

# The narrowed copy drops done from the pass's clock request, so the gate
# shuts one cycle early
narrow_file=${FORMAL_NARROW_FILE:-rtl/lane_must_repair.sv}
narrow_from=${FORMAL_NARROW_FROM:-read_wait[1] | done;}
narrow_to=${FORMAL_NARROW_TO:-read_wait[1];}

fail() {
    echo "c0-proof: $1"
    echo "c0-proof: FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
for tool in yosys sby yices-smt2 python3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool on the path"
done
yosys -q -m slang -p "help read_slang" > /dev/null 2>&1 || fail "no SystemVerilog reader (slang) in yosys"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if [[ $# -eq 3 ]]; then
    b0_src=$(cd "$2" && pwd) || fail "no folder $2"
    c0_src=$(cd "$3" && pwd) || fail "no folder $3"
else
    rm -rf "$build/src"
    "$root/eco/b0/apply.sh" "$build/src/b0" > "$build/apply_b0.log" 2>&1 \
        || fail "b0 sources, see $build/apply_b0.log"
    "$root/eco/c0/apply.sh" "$build/src/c0" > "$build/apply_c0.log" 2>&1 \
        || fail "c0 sources, see $build/apply_c0.log"
    b0_src=$build/src/b0
    c0_src=$build/src/c0
fi

# The stand-ins replace these files in both copies, so their logic must not
# differ. Comments and blocks that assign nothing (checks) are left out.
for unit in "$gate_type" "${stand_ins[@]}"; do
    for side in b0 c0; do
        source_var=${side}_src
        python3 "$here/logic_text.py" "${!source_var}/rtl/$unit.sv" > "$build/$unit.$side.txt" \
            || fail "no rtl/$unit.sv in ${!source_var}"
    done
    cmp -s "$build/$unit.b0.txt" "$build/$unit.c0.txt" \
        || fail "the logic of rtl/$unit.sv differs between b0 and c0, and its stand-in would hide that"
done

narrowed_src=$build/src/narrowed
rm -rf "$narrowed_src"
mkdir -p "$narrowed_src"
cp -R "$c0_src/rtl" "$narrowed_src/rtl" || fail "no RTL in $c0_src"
python3 - "$narrowed_src/$narrow_file" "$narrow_from" "$narrow_to" <<'EOF' || fail "narrowing failed"
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EOF

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# Each copy is flattened, its gates become load enables and its SRAMs free
# read data, and it is renamed with its side's prefix. The simulation checks
# in the RTL are left out, since they hold no logic.
copies=$build/copies
mkdir -p "$copies"

prepare() {
    local name=$1 source=$2 prefix=$3
    local files=("$here/stand_ins.sv")
    for unit in "${rtl_units[@]}"; do
        files+=("$source/rtl/$unit.sv")
    done
    local stand_in_args=()
    for stand_in in "${stand_ins[@]}"; do
        stand_in_args+=(--stand-in "$stand_in")
    done
    yosys -q -m slang -l "$copies/$name.yosys.log" -p "read_slang --ignore-assertions ${files[*]} --top $top; hierarchy -check -top $top; proc; flatten -noscopeinfo; opt_clean; write_json $copies/$name.raw.json" \
        > /dev/null 2>&1 || fail "reading the $name copy, see $copies/$name.yosys.log"
    python3 "$here/prepare_copy.py" "$copies/$name.raw.json" --top "$top" --prefix "$prefix" \
        --gate-type "$gate_type" "${stand_in_args[@]}" \
        --out "$copies/$name.json" --map "$copies/$name.map.json" || fail "preparing the $name copy"
}

prepare b0 "$b0_src" b0
prepare c0 "$c0_src" c0
prepare b0_as_c0 "$b0_src" c0
prepare narrowed "$narrowed_src" c0

checker_files=()
for checker in "${checkers[@]}"; do
    checker_files+=("$here/$checker.sv")
done
yosys -q -p "read_verilog -sv -formal ${checker_files[*]}; proc; write_json $copies/checkers.json" \
    > "$copies/checkers.log" 2>&1 || fail "reading the checkers, see $copies/checkers.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
declare -A status

run_case() {
    local case=$1 c0_copy=$2
    shift 2
    local dir=$build/$case
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$copies/b0.json" "$dir/b0_lane.json"
    cp "$copies/$c0_copy.json" "$dir/c0_lane.json"
    cp "$here/lane_proof.sby" "$dir/"
    cat "${checker_files[@]}" > "$dir/checkers.sv"
    local checker_args=()
    for checker in "${checkers[@]}"; do
        checker_args+=(--checker "$checker")
    done
    if ! python3 "$here/make_miter.py" --b0 "$copies/b0.map.json" --c0 "$copies/$c0_copy.map.json" \
            --b0-netlist "$dir/b0_lane.json" --c0-netlist "$dir/c0_lane.json" \
            --checkers "$copies/checkers.json" "${checker_args[@]}" \
            --out "$dir/lane_miter.sv" --properties "$dir/properties.json" > "$dir/miter.log" 2>&1; then
        cat "$dir/miter.log"
        fail "miter of $case"
    fi
    sed "s/^/$case: /" "$dir/miter.log"
    for task in "$@"; do
        run_task "$case" "$task"
    done
}

run_task() {
    local case=$1 task=$2
    local dir=$build/$case
    (cd "$dir" && timeout "$time_limit" sby -f -j 2 lane_proof.sby "$task" > "sby_$task.log" 2>&1)
    local result
    result=$(awk '{print $1}' "$dir/lane_proof_$task/status" 2> /dev/null)
    status[$case.$task]=${result:-ERROR}
    local elapsed
    elapsed=$(sed -n 's/.*Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))$/\1/p' "$dir/sby_$task.log" | tail -n 1)
    echo "$case $task: ${status[$case.$task]} (${elapsed:-?} s, see $dir/sby_$task.log)"
}

failed_property() {
    sed -n 's/.*failed assertion lane_miter\.\([A-Za-z0-9_.]*\) .*/\1/p' "$1" | head -n 1
}

run_case proof c0 prove cover
run_case same b0_as_c0 prove
run_case narrowed narrowed bmc

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
result=0
depth=$(sed -n 's/^prove: depth //p' "$here/lane_proof.sby")

if [[ ${status[proof.prove]} == PASS ]]; then
    echo "proof: pass by induction, k = $depth, engine smtbmc yices"
elif [[ ${status[proof.prove]} == UNKNOWN ]]; then
    # The bounded search gives the depth to which no counterexample exists
    echo "proof: UNDECIDED, induction failed at $(failed_property "$build/proof/sby_prove.log")"
    echo "proof: counterexample to induction in $build/proof/lane_proof_prove/engine_0/trace_induct.vcd"
    run_task proof bmc
    bound=$(sed -n 's/^bmc: depth //p' "$here/lane_proof.sby")
    if [[ ${status[proof.bmc]} == PASS ]]; then
        echo "proof: bounded check clean to depth $bound"
    else
        echo "proof: bounded check ${status[proof.bmc]}, $(failed_property "$build/proof/sby_bmc.log")"
    fi
    result=1
else
    echo "proof: ${status[proof.prove]}, $(failed_property "$build/proof/sby_prove.log")"
    result=1
fi

if [[ ${status[proof.cover]} != PASS ]]; then
    echo "cover: FAIL, a cover was not reached, so the proof may be vacuous"
    result=1
fi

if [[ ${status[same.prove]} != PASS ]]; then
    echo "same: FAIL, b0 against itself did not prove"
    result=1
fi

narrowed_property=$(failed_property "$build/narrowed/sby_bmc.log")
narrowed_step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$build/narrowed/sby_bmc.log" | head -n 1)
narrowed_register=$(python3 - "$build/narrowed/properties.json" "$narrowed_property" <<'EOF'
import json, sys
entry = json.load(open(sys.argv[1])).get(sys.argv[2], {})
if entry.get("group") == "moved":
    print(entry["register"])
EOF
)
if [[ ${status[narrowed.bmc]} == FAIL && -n $narrowed_register ]]; then
    echo "narrowed: counterexample as expected, $narrowed_register differs at step $narrowed_step"
    echo "narrowed: trace in $build/narrowed/lane_proof_bmc/engine_0/trace.vcd"
else
    echo "narrowed: NOT CAUGHT, status ${status[narrowed.bmc]}, failed property '${narrowed_property}'"
    result=1
fi

echo "c0-proof: $([[ $result -eq 0 ]] && echo pass || echo FAIL)"
exit $result
