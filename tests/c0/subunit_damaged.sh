#!/usr/bin/env bash
# ============================================================================
# subunit_damaged.sh : sub-unit activity and power on damaged inputs
# ============================================================================
# Usage: subunit_damaged.sh SOURCE SIGNOFF_DIR BUILD_DIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
activity=$root/scripts/subunit_activity.py
power=$root/scripts/subunit_power.py

if [[ $# -ne 3 ]]; then
    echo "usage: $0 SOURCE SIGNOFF_DIR BUILD_DIR" >&2
    exit 2
fi
source=$(cd "$1" && pwd) || exit 1
signoff=$2
build=$3
rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)
status=0

# A case passes when the script stops with a non-zero exit and the expected
# message
expect_failure() {
    local name=$1 message=$2
    shift 2
    local code=0
    "$@" > "$build/$name.log" 2>&1 || code=$?
    if [[ $code -ne 0 ]] && grep -q -e "$message" "$build/$name.log"; then
        echo "$name: fails as expected ($(grep -m 1 -e "$message" "$build/$name.log"))"
    else
        echo "$name: FAIL, exit $code without \"$message\", see $build/$name.log"
        status=1
    fi
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
code=0
python3 "$activity" --source "$source" --build "$build/activity" > "$build/undamaged.log" 2>&1 || code=$?
trace=$build/trace.txt
cp "$build/activity/run/subunit_trace.txt" "$trace" 2> /dev/null
if [[ $code -eq 0 && -s $trace ]]; then
    echo "undamaged activity: pass"
else
    echo "undamaged activity: FAIL, exit $code, see $build/undamaged.log"
    exit 1
fi
run() {
    python3 "$activity" --source "$source" --build "$build/activity" "$@"
}

expect_failure missing-trace "no trace" run --trace "$build/none.txt"

# The 100th cycle's load mask gets a letter that is no hex digit
awk '/^clk / && ++cycle == 100 { $3 = "12g4" } { print }' "$trace" > "$build/garbled.txt"
expect_failure unparsed-line "cannot parse" run --trace "$build/garbled.txt"

sed '$d' "$trace" > "$build/cut.txt"
expect_failure cut-trace "no end line" run --trace "$build/cut.txt"

# The list writer's blocks read as plain always blocks leave it no register
damaged=$build/source_no_list
mkdir -p "$damaged"
cp -r "$source/rtl" "$damaged/rtl"
sed -i 's/always_ff/always/' "$damaged/rtl/lane_list.sv"
expect_failure empty-subunit "sub-unit list writer of g_lane\[0\].u_lane has no registers" \
    python3 "$activity" --source "$damaged" --build "$build/activity_no_list"

expect_failure failed-bench "did not pass" run --plusargs "+test=no_such_test"

expect_failure no-gate "clock gates of plane_lane take" run --gate "g_lane[0].u_lane.region_start"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each damaged copy links the undamaged files and holds its own damaged one
copy_signoff() {
    local folder=$build/$1
    mkdir -p "$folder/layout" "$folder/power"
    ln -sf "$(cd "$signoff" && pwd)/layout/final.v" "$folder/layout/final.v"
    ln -sf "$(cd "$signoff" && pwd)/power/macro0.lib" "$folder/power/macro0.lib"
    ln -sf "$(cd "$signoff" && pwd)/power/instances.tsv" "$folder/power/instances.tsv"
    ln -sf "$(cd "$signoff" && pwd)/report.json" "$folder/report.json"
    echo "$folder"
}
measure() {
    python3 "$power" --signoff "$1" --source "$source" --out "$build/power.tsv"
}

folder=$(copy_signoff power_column)
rm "$folder/power/instances.tsv"
cut -f 1-5 "$signoff/power/instances.tsv" > "$folder/power/instances.tsv"
expect_failure missing-column "header is not" measure "$folder"

folder=$(copy_signoff power_stray)
rm "$folder/power/instances.tsv"
{ cat "$signoff/power/instances.tsv"; printf 'g_lane[0].u_lane.stray\tsky130_fd_sc_hd__buf_1\t1e-6\t0.0\t0.0\t1e-6\n'; } \
    > "$folder/power/instances.tsv"
expect_failure stray-instance "is not in the netlist" measure "$folder"

folder=$(copy_signoff power_section)
rm "$folder/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); del r["checks"]["power"]; json.dump(r, open(sys.argv[2], "w"))' \
    "$signoff/report.json" "$folder/report.json"
expect_failure missing-section "power figure power_mw is missing" measure "$folder"

folder=$(copy_signoff power_sum)
rm "$folder/report.json"
python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); f = r["checks"]["power"]["figures"]["clock_power_mw"]; f["value"] += 1.0; json.dump(r, open(sys.argv[2], "w"))' \
    "$signoff/report.json" "$folder/report.json"
expect_failure clock-sum "clock column adds up to" measure "$folder"

if [[ $status -eq 0 ]]; then
    echo "subunit-damaged: PASS"
else
    echo "subunit-damaged: FAIL"
fi
exit $status
