#!/usr/bin/env bash
# ============================================================================
# apply.sh : c0 sources from b0 and the c0 patch series
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 TARGET_DIR" >&2
    exit 2
fi

series=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$series/../.." && pwd)

# ----------------------------------------------------------------------------
# b0 sources
# ----------------------------------------------------------------------------
"$root/eco/b0/apply.sh" "$1"
target=$(cd "$1" && pwd)

b0_cases=$(mktemp -d)
trap 'rm -rf "$b0_cases"' EXIT
cp "$target"/tests/cases/* "$b0_cases"/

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
# c0 keeps b0's cycle behaviour, so every case file comes out byte for byte
python3 "$target/model/gen_cases.py" --out "$target/tests/cases" --quiet
if ! diff -r -q "$b0_cases" "$target/tests/cases"; then
    echo "apply.sh: c0 cases differ from b0's in $target" >&2
    exit 1
fi

echo "apply.sh: ${#patches[@]} c0 patches applied in $target"
