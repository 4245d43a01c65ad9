#!/usr/bin/env bash
# ============================================================================
# apply.sh : d0 sources from c1 and the d0 patch series
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 TARGET_DIR" >&2
    exit 2
fi

series=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$series/../.." && pwd)

# ----------------------------------------------------------------------------
# c1 sources
# ----------------------------------------------------------------------------
"$root/eco/c1/apply.sh" "$1"
target=$(cd "$1" && pwd)

c1_cases=$(mktemp -d)
trap 'rm -rf "$c1_cases"' EXIT
cp "$target"/tests/cases/* "$c1_cases"/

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
# The number of solvers changes no map and no register, so every case file
# must come out byte for byte as c1's.
python3 "$target/model/gen_cases.py" --out "$target/tests/cases" --quiet
if ! diff -r -q "$c1_cases" "$target/tests/cases"; then
    echo "apply.sh: d0 cases differ from c1's in $target" >&2
    exit 1
fi

echo "apply.sh: ${#patches[@]} d0 patches applied in $target"
