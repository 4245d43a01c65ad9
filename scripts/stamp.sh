#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================
# Usage: stamp.sh STAMP [-s SETTINGS] FILE...
# The stamp is rewritten only when the sums or the settings change, so make
# redoes a stage on a change of content and never on a date alone.
set -euo pipefail

stamp=$1
shift
settings=""
if [[ ${1:-} == -s ]]; then
    settings=$2
    shift 2
fi

for file in "$@"; do
    if [[ ! -f $file ]]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
{
    printf 'settings %s\n' "$settings"
    sha256sum "$@"
} > "$next"

if [[ -f $stamp ]] && cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    chmod 644 "$next"
    mv "$next" "$stamp"
    echo "stamp.sh: $(basename "$stamp") changed"
fi
