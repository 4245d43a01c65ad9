#!/usr/bin/env bash
# ============================================================================
# damage_views.sh : one damage to a copy of the hand-off views
# ============================================================================
# Usage: damage_views.sh VIEWS_DIR TOP DAMAGE
set -euo pipefail

scripts=$(cd "$(dirname "$0")" && pwd)
views=$1
top=$2
damage=$3
cd "$views"

# Files are replaced, never written in place, so a linked copy stays safe
half() {
    head -c $(( $(stat -c %s "$1") / 2 )) "$1" > "$1.tmp"
    mv "$1.tmp" "$1"
}

edit() {
    local file=$1
    shift
    sed "$@" "$file" > "$file.tmp"
    if cmp -s "$file" "$file.tmp"; then
        echo "damage_views.sh: $damage changed nothing in $file" >&2
        exit 1
    fi
    mv "$file.tmp" "$file"
}

case $damage in
    liberty-truncated)   half "${top}_func_tt_025C_1v80.lib" ;;
    lef-pin-deleted)     edit "$top.lef" -e '/^ *PIN res_valid *$/,/^ *END res_valid *$/d' ;;
    spef-deleted)        rm "${top}_ff_n40C_1v95.spef" ;;
    spef-truncated)      half "${top}_ss_100C_1v60.spef" ;;
    gds-truncated)       half "$top.gds" ;;
    gds-fill-deleted)    "${KLAYOUT_PYTHON:?no Python with the klayout module}" "$scripts/damage_gds_fill.py" "$top.gds" 34/28 ;;
    netlist-truncated)   half "$top.v" ;;
    supply-pins-open)    edit "$top.supply.v" -e 's/\.VPWR(VDD)/.VPWR()/' ;;
    sdc-truncated)       half "${top}_shift.sdc" ;;
    summary-garbled)     edit timing/ss_100C_1v60_func.summary -e '1s/[-0-9.]*$/n\/a/' ;;
    report-deleted)      rm timing/ff_n40C_1v95_shift.rpt ;;
    *)
        echo "damage_views.sh: unknown damage $damage" >&2
        exit 2
        ;;
esac
echo "damage_views.sh: $damage"
