#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state run of the control-output check
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/tests/xcheck}
mkdir -p "$build"
cd "$build"

# Poppy simulates in four states, so an unreset control flop shows as X.
# XCHECK_NETLIST names a layout netlist to run in place of the RTL, with
# the kit's cell models read in place.
status=0
if [ -n "${XCHECK_NETLIST:-}" ]; then
    cells=${CELL_MODELS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
    for file in "$XCHECK_NETLIST" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
        [ -f "$file" ] || { echo "xcheck: missing input $file"; echo "xcheck: 0 passed, 1 failed"; exit 1; }
    done
    poppy sim -DXCHECK_NETLIST -DFUNCTIONAL '-DUNIT_DELAY=#1' --timescale 1ns/1ps \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v "$XCHECK_NETLIST" \
        "$root"/tests/xcheck/xcheck_tb.sv --top xcheck_tb > xcheck.log 2>&1 || status=$?
else
    poppy sim "$rtl"/*.sv "$root"/tb/models/*.v "$root"/tests/xcheck/xcheck_tb.sv \
        --top xcheck_tb > xcheck.log 2>&1 || status=$?
fi
grep -v ': warning:' xcheck.log | tail -5

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' xcheck.log; then
    echo "xcheck: 0 passed, 1 failed"
    exit 1
fi
echo "xcheck: 1 passed, 0 failed"
