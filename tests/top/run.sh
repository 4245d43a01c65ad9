#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the top-level smoke test
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/top}
mkdir -p "$build"

sources=("$root"/rtl/*.sv "$root"/tb/models/*.v)
benches=("$root"/tests/top/top_smoke_tb.sv "$root"/tests/top/top_smoke_lanes3_tb.sv)

# One build per solver count
passed=0
failed=0
for top in top_smoke_tb top_smoke_lanes3_tb; do
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --build-jobs 4 --threads 1 \
        --top-module "$top" --Mdir "$build/$top" \
        "${sources[@]}" "${benches[@]}" > "$build/$top.build.log" 2>&1 \
        || { echo "$top: build failed, see $build/$top.build.log"; failed=$((failed + 1)); continue; }
    if "$build/$top/V$top" | tee "$build/$top.log"; then
        passed=$((passed + 1))
    else
        echo "$top: FAILED"
        failed=$((failed + 1))
    fi
done

echo "top: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
