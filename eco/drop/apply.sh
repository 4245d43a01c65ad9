#!/usr/bin/env bash
# ============================================================================
# apply.sh : drop sources from the base and the patch series
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 TARGET_DIR" >&2
    exit 2
fi

series=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$series/../.." && pwd)
mkdir -p "$1"
target=$(cd "$1" && pwd)
sources=(rtl model tests tb doc constraints flow design.json signoff runs/signoff.csv)

# ----------------------------------------------------------------------------
# Base sources
# ----------------------------------------------------------------------------
for item in "${sources[@]}"; do
    rm -rf "${target:?}/$item"
    mkdir -p "$(dirname "$target/$item")"
    cp -R "$root/$item" "$target/$item"
done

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
# The drop's generator writes every case again. With an allowance of 0 the
# rule changes nothing, so each base case must come out byte for byte.
python3 "$target/model/gen_cases.py" --out "$target/tests/cases" --quiet
for base_case in "$root"/tests/cases/*.mem; do
    if ! cmp -s "$base_case" "$target/tests/cases/$(basename "$base_case")"; then
        echo "apply.sh: base case $(basename "$base_case") changed under the drop" >&2
        exit 1
    fi
done

echo "apply.sh: ${#patches[@]} patches applied in $target"
