#!/usr/bin/env bash
# ============================================================================
# mutant_sim.sh : build a testbench executable in Poppy
# ============================================================================
# Usage: mutant_sim.sh TOP OUT_DIR FILE...
set -uo pipefail

top=${1:?top module}
out=${2:?build folder}
shift 2
jobs=${MUTANT_BUILD_JOBS:-6}
read -r -a options <<< "${MUTANT_BUILD_ARGS:-}"

for file in "$@"; do
    [[ -f $file ]] || { echo "mutant-sim: missing input $file"; exit 1; }
done
command -v poppy > /dev/null || { echo "mutant-sim: the simulator is not on PATH"; exit 1; }

# Verilator's build, as sign-off runs the bench, one thread a run
mkdir -p "$out"
log=$out/$top.build.log
rm -rf "$out/$top.obj" "$out/$top"
if ! poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --threads 1 --build-jobs "$jobs" --top-module "$top" -Mdir "$out/$top.obj" \
        "${options[@]}" "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "mutant-sim: build of $top failed, see $log"
    exit 1
fi

if [[ ! -x $out/$top.obj/V$top ]]; then
    echo "mutant-sim: no executable for $top in $out/$top.obj"
    exit 1
fi
ln -s "$top.obj/V$top" "$out/$top"
