#!/usr/bin/env bash
# ============================================================================
# check_layout.sh : CI checks of the placed layout
# ============================================================================
# Usage: check_layout.sh DATABASE LOG "LIBS" "SDCS" ROUTER COMMAND...
# An entry of SDCS may carry settings for the file's reading, as in
# LAYOUT_SCAN_FREE=1,CLK_PERIOD_NS=10.0:constraints/func.sdc.
set -uo pipefail

database=$1
log=$2
libs=$3
sdcs=$4
shift 4
router=("$@")

mkdir -p "$(dirname "$log")"
: > "$log"
failures=0

if [[ ! -f $database ]]; then
    echo "check_layout: no database $database"
    exit 1
fi

# Macros, placement and supplies
part=$(mktemp)
env DATABASE="$database" LIBS="$libs" CHECK=layout \
    "${router[@]}" scripts/check_layout.tcl > "$part" 2>&1
status=$?
cat "$part" >> "$log"
grep -E '^check |^    ' "$part"
failures=$((failures + $(grep -c '^check .*: FAIL' "$part")))
if ! grep -q '^layout checks: ' "$part"; then
    echo "check layout: FAIL (the session ended with $status before its summary)"
    failures=$((failures + 1))
fi

# Constraints, one mode at a time
for entry in $sdcs; do
    settings=()
    sdc=$entry
    if [[ $entry == *:* ]]; then
        sdc=${entry#*:}
        IFS=, read -r -a settings <<< "${entry%%:*}"
    fi
    env "${settings[@]}" DATABASE="$database" LIBS="$libs" CHECK=sdc SDC="$sdc" \
        "${router[@]}" scripts/check_layout.tcl > "$part" 2>&1
    status=$?
    cat "$part" >> "$log"
    grep -E '^check |^    ' "$part"
    failures=$((failures + $(grep -c '^check .*: FAIL' "$part")))
    if ! grep -q '^layout checks: ' "$part"; then
        echo "check constrained $(basename "$entry"): FAIL (the session ended with $status before its summary)"
        failures=$((failures + 1))
    fi

    # Any warning while the file is read means that a constraint names
    # nothing, does nothing or is not understood.
    if ! grep -q "^sdc-read-end $sdc" "$part"; then
        echo "check matched $(basename "$entry"): FAIL (the file was not read to its end)"
        failures=$((failures + 1))
    else
        warnings=$(sed -n "/^sdc-read-begin /,/^sdc-read-end /p" "$part" | grep -E 'WARNING|ERROR|Warning|Error' || true)
        if [[ -n $warnings ]]; then
            echo "check matched $(basename "$entry"): FAIL"
            echo "$warnings" | sed 's/^/    /'
            failures=$((failures + 1))
        else
            echo "check matched $(basename "$entry"): pass"
        fi
    fi
done
rm -f "$part"

if [[ $failures -ne 0 ]]; then
    echo "layout checks failed: $failures"
    exit 1
fi
echo "layout checks passed"
