#!/usr/bin/env bash
# ============================================================================
# ci_flow.sh : flow through placement and its checks
# ============================================================================
# Usage: ci_flow.sh [MAKE VARIABLES...]
# Every step runs even after one fails, and the script fails if any did.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
for step in place check equiv early; do
    start=$SECONDS
    if make "$step" "$@"; then
        passed=$((passed + 1))
        echo "ci-flow $step: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "ci-flow $step: FAIL ($((SECONDS - start)) s)"
    fi
done

echo "ci-flow: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
