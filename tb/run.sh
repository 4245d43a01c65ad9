#!/usr/bin/env bash
# ============================================================================
# run.sh : build the testbench and run every bench run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tests/bench}
period_ns=${PERIOD_NS:-12}
jobs=${BENCH_JOBS:-8}

# The runs are the ones that sign-off makes: those of design.json, then the
# ones that its extra benches of this testbench make on the RTL alone
cd "$root"
mapfile -t runs < <(python3 - <<'EOF'
import json
import tomllib

runs = json.load(open("design.json"))["bench"]["plusargs"]
with open("signoff/common/repair_analyzer.toml", "rb") as handle:
    extra = tomllib.load(handle).get("extra_bench", [])
runs += [plusargs for bench in extra if bench["top"] == "repair_analyzer_tb" for plusargs in bench["plusargs"]]
print("\n".join(runs))
EOF
)
if [ "${#runs[@]}" -eq 0 ]; then
    echo "FAIL no bench runs found in design.json"
    exit 1
fi

# Elapsed time
milliseconds() {
    echo $(( $(date +%s%N) / 1000000 ))
}

seconds() {
    printf "%d.%d" $(( $1 / 1000 )) $(( $1 % 1000 / 100 ))
}

# Build
mkdir -p "$build/logs"
build_start=$(milliseconds)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --threads 1 --build-jobs "$jobs" \
        --top-module repair_analyzer_tb -Mdir "$build/obj" \
        rtl/*.sv \
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
        tb/models/sky130_fd_sc_hd__sdlclkp_4.v \
        tb/repair_analyzer_tb.sv > "$build/logs/build.log" 2>&1; then
    tail -n 30 "$build/logs/build.log"
    echo "FAIL build (see $build/logs/build.log)"
    exit 1
fi
echo "built in $(seconds $(( $(milliseconds) - build_start ))) s"

# Runs
failed=0
total_start=$(milliseconds)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    log="$build/logs/$name.log"
    start=$(milliseconds)
    # shellcheck disable=SC2086
    "$build/obj/Vrepair_analyzer_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    elapsed=$(seconds $(( $(milliseconds) - start )))

    # The simulator's own report lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
            ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    printf "%-4s %-24s %6s s  %s\n" "$verdict" "$name" "$elapsed" "$figure"
    if [ "$verdict" = FAIL ]; then
        grep -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | head -n 5 | sed 's/^/     /'
    fi
done
echo "total $(seconds $(( $(milliseconds) - total_start ))) s for ${#runs[@]} runs, $failed failed"

[ "$failed" -eq 0 ]
