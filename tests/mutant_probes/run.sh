#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the APB idle probe
# ============================================================================
# Usage: run.sh [SEED...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
models=${MODEL_DIR:-$root/tb/models}
build=${PROBE_BUILD:-$root/build/tests/mutant_probes}
simulator=${MUTANT_SIM:-$root/tools/mutant_sim.sh}
limit_s=${PROBE_TIMEOUT_S:-120}
seeds=("$@")
if [[ ${#seeds[@]} -eq 0 ]]; then
    seeds=(1)
fi

fail() {
    echo "apb-probe: $*"
    echo "apb-probe: FAIL"
    exit 1
}

start=$SECONDS
[[ -d $rtl ]] || fail "no RTL folder $rtl"
command -v timeout > /dev/null || fail "timeout is not on PATH"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Build
sources=("$rtl"/*.sv "$models"/*.v "$here/apb_idle_probe_tb.sv")
MUTANT_BUILD_JOBS=4 "$simulator" apb_idle_probe_tb "$build" "${sources[@]}" \
    || fail "the testbench was not built from $rtl"
echo "apb-probe: built from $rtl in $((SECONDS - start)) s"

# One run for each seed, at clk 12.0 ns as sign-off runs it
failed=0
for seed in "${seeds[@]}"; do
    log=$build/seed_$seed.log
    status=0
    timeout "$limit_s" "$build/apb_idle_probe_tb" +seed="$seed" +period_ns=12 > "$log" 2>&1 || status=$?
    grep -E '^(apb_idle_probe|ERROR|BENCH)' "$log" || true
    if [[ $status -eq 124 ]]; then
        echo "apb-probe: seed $seed timed out after $limit_s s"
        failed=$((failed + 1))
    elif [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
        echo "apb-probe: seed $seed failed (exit $status), see $log"
        failed=$((failed + 1))
    fi
done

if [[ $failed -ne 0 ]]; then
    fail "$failed of ${#seeds[@]} runs failed in $((SECONDS - start)) s"
fi
echo "apb-probe: PASS, ${#seeds[@]} runs in $((SECONDS - start)) s"
