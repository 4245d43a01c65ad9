#!/usr/bin/env bash
# ============================================================================
# apply.sh : c1 sources from c0 and the c1 patch series
# ============================================================================

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 TARGET_DIR" >&2
    exit 2
fi

series=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$series/../.." && pwd)

# ----------------------------------------------------------------------------
# c0 sources
# ----------------------------------------------------------------------------
"$root/eco/c0/apply.sh" "$1"
target=$(cd "$1" && pwd)

c0_cases=$(mktemp -d)
trap 'rm -rf "$c0_cases"' EXIT
cp "$target"/tests/cases/* "$c0_cases"/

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
# Bit 27 joins the headers of planes that dropped a span, and c1 adds its
# own cases. Every other byte of every c0 case must stay c0's.
python3 "$target/model/gen_cases.py" --out "$target/tests/cases" --quiet
if ! python3 "$series/compare_cases.py" "$c0_cases" "$target/tests/cases"; then
    echo "apply.sh: c1 cases differ from c0's in $target" >&2
    exit 1
fi

echo "apply.sh: ${#patches[@]} c1 patches applied in $target"
