#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the START and core reset test
# ============================================================================
# Usage: run.sh [PCLK_NS...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
models=${MODEL_DIR:-$root/tb/models}
build=${START_RESET_BUILD:-$root/build/tests/start_reset}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
limit_s=${START_RESET_TIMEOUT_S:-300}
periods=("$@")
if [[ ${#periods[@]} -eq 0 ]]; then
    periods=(20 60 200)
fi

fail() {
    echo "start-reset: $*"
    echo "start-reset: FAIL"
    exit 1
}

start=$SECONDS
[[ -d $rtl ]] || fail "no RTL folder $rtl"
command -v timeout > /dev/null || fail "timeout is not on PATH"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Build
sources=("$rtl"/*.sv "$models"/*.v "$here/start_reset_tb.sv")
MUTANT_BUILD_JOBS=4 "$simulator" start_reset_tb "$build" "${sources[@]}" \
    || fail "the testbench was not built from $rtl"
echo "start-reset: built from $rtl in $((SECONDS - start)) s"

# One run for each pclk period, all at clk 12.0 ns, side by side
pids=()
for period in "${periods[@]}"; do
    timeout "$limit_s" "$build/start_reset_tb" +clk_ns=12.0 +pclk_ns="$period" \
        > "$build/pclk_$period.log" 2>&1 &
    pids+=($!)
done

failed=0
for index in "${!periods[@]}"; do
    period=${periods[index]}
    log=$build/pclk_$period.log
    status=0
    wait "${pids[index]}" || status=$?
    grep -E '^(start_reset|CASE|  ERROR)' "$log" || true
    if [[ $status -eq 124 ]]; then
        echo "start-reset: pclk $period ns timed out after $limit_s s"
        failed=$((failed + 1))
    elif [[ $status -ne 0 ]] || ! grep -q '^start_reset: PASS$' "$log"; then
        echo "start-reset: pclk $period ns failed (exit $status), see $log"
        failed=$((failed + 1))
    fi
done

if [[ $failed -ne 0 ]]; then
    fail "$failed of ${#periods[@]} runs failed in $((SECONDS - start)) s"
fi
echo "start-reset: PASS, ${#periods[@]} runs in $((SECONDS - start)) s"
