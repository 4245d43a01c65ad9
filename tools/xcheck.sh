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

# Poppy simulates in four states, so an unreset control flop shows as X
status=0
poppy sim "$rtl"/*.sv "$root"/tb/models/*.v "$root"/tests/xcheck/xcheck_tb.sv \
    --top xcheck_tb > xcheck.log 2>&1 || status=$?
grep -v ': warning:' xcheck.log | tail -5

if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' xcheck.log; then
    echo "xcheck: 0 passed, 1 failed"
    exit 1
fi
echo "xcheck: 1 passed, 0 failed"
