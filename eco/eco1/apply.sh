#!/usr/bin/env bash
# ============================================================================
# apply.sh : eco1 sources from the drop and the eco1 patch series
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 TARGET_DIR" >&2
    exit 2
fi

series=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$series/../.." && pwd)

# ----------------------------------------------------------------------------
# Drop sources
# ----------------------------------------------------------------------------
"$root/eco/drop/apply.sh" "$1"
target=$(cd "$1" && pwd)

drop_cases=$(mktemp -d)
trap 'rm -rf "$drop_cases"' EXIT
cp "$target"/tests/cases/* "$drop_cases"/

# ----------------------------------------------------------------------------
# Patch series
# ----------------------------------------------------------------------------
patches=("$series"/[0-9][0-9][0-9][0-9]-*.patch)
if [ ! -e "${patches[0]}" ]; then
    echo "apply.sh: no patches in $series" >&2
    exit 1
fi
for patch in "${patches[@]}"; do
    if ! patch -d "$target" -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch \
            --reject-file=- --quiet < "$patch"; then
        echo "apply.sh: FAILED to apply $(basename "$patch") in $target" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
# FAILED joins STATUS in word 17 and the error kind joins the headers of
# STREAM_ERROR maps. Every other byte of every case must stay the drop's.
python3 "$target/model/gen_cases.py" --out "$target/tests/cases" --quiet
if ! python3 "$series/compare_cases.py" "$drop_cases" "$target/tests/cases"; then
    echo "apply.sh: eco1 cases differ from the drop's in $target" >&2
    exit 1
fi

echo "apply.sh: ${#patches[@]} eco1 patches applied in $target"
