#!/usr/bin/env bash
# ============================================================================
# check_gates_damaged.sh : gate enable check on damaged netlist copies
# ============================================================================
# Usage: check_gates_damaged.sh NETLIST BUILD_DIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
check=$root/scripts/check_gate_enables.py
damages=(inferred-sce explicit-sce chain)

if [[ $# -ne 2 ]]; then
    echo "usage: $0 NETLIST BUILD_DIR" >&2
    exit 2
fi
netlist=$1
build=$2

if [[ ! -s $netlist ]]; then
    echo "check-gates-damaged: no netlist $netlist"
    echo "check-gates-damaged: FAIL"
    exit 1
fi
rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Undamaged
# ----------------------------------------------------------------------------
status=0
code=0
python3 "$check" "$netlist" > "$build/undamaged.log" 2>&1 || code=$?
if [[ $code -eq 0 ]]; then
    echo "undamaged: pass"
else
    echo "undamaged: FAIL, exit $code, see $build/undamaged.log"
    status=1
fi

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
# A damage counts as caught only when the check fails on exactly the
# violation that the damage announces, so a parse error is no catch.
for damage in "${damages[@]}"; do
    copy=$build/$damage.v
    if ! python3 "$here/damage_gates.py" "$netlist" "$copy" --damage "$damage" > "$build/$damage.damage.log" 2>&1; then
        echo "damaged $damage: FAIL, $(tail -n 1 "$build/$damage.damage.log")"
        status=1
        continue
    fi
    what=$(sed -n "s/^damage_gates: $damage: //p" "$build/$damage.damage.log")
    expect=$(sed -n 's/^expect: //p' "$build/$damage.damage.log")
    code=0
    python3 "$check" "$copy" > "$build/$damage.log" 2>&1 || code=$?
    if [[ $code -eq 1 && -n $expect ]] && grep -qxF "VIOLATION $expect" "$build/$damage.log"; then
        echo "damaged $damage ($what): caught, $(grep -c '^VIOLATION' "$build/$damage.log") violations"
    else
        echo "damaged $damage ($what): FAIL, exit $code, wanted: $expect"
        status=1
    fi
    rm -f "$copy"
done

echo "check-gates-damaged: $([[ $status -eq 0 ]] && echo pass || echo FAIL)"
exit $status
