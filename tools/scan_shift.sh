#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift test of the scan chains in Poppy
# ============================================================================
# Usage: scan_shift.sh NETLIST CHAIN_LIST BUILD_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:?netlist}
chain_list=${2:?chain list}
build=${3:?build folder}
cells=${CELL_MODELS:-${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog}
threads=${SCAN_THREADS:-4}
timeout_s=${SCAN_TIMEOUT_S:-1800}
sram_model=$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$root/tests/scan/scan_shift_tb.sv

fail() {
    echo "scan-shift: $*"
    echo "scan-shift: 0 passed, 1 failed"
    exit 1
}

for file in "$netlist" "$chain_list" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$sram_model" "$bench"; do
    [[ -f $file ]] || fail "missing input $file"
done

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
mapfile -t chains < <(awk '$1 == "chain" { print $2, $4, $6 }' "$chain_list")
[[ ${#chains[@]} -eq 8 ]] || fail "$chain_list lists ${#chains[@]} chains, not 8"

plusargs=()
listed=0
for entry in "${chains[@]}"; do
    read -r index clock length <<< "$entry"
    [[ $index =~ ^[0-7]$ && $length =~ ^[0-9]+$ ]] || fail "bad chain line: chain $entry"
    plusargs+=("+scan_length_$index=$length" "+scan_clock_$index=$clock")
    listed=$((listed + length))
done

# Spare flops on the list are scan cells made in metal. Each must be a
# dfrtp spare whose D is driven by the mux2 of its own cluster alone.
mapfile -t spares < <(awk '$1 ~ /^spare_[0-9]+_[a-z0-9]+_[0-9]+$/ { print $1 }' "$chain_list")
spare_cells=0
if [[ ${#spares[@]} -gt 0 ]]; then
    mapfile -t faults < <(awk -v names="${spares[*]}" '
        BEGIN { RS = ";"; count = split(names, list, " ") }
        {
            gsub(/[ \t\n]+/, " ")
            if (!match($0, /sky130_fd_sc_hd__[a-z0-9_]+ [^ ]+ \(/)) next
            split(substr($0, RSTART, RLENGTH), head, " ")
            cell[head[2]] = head[1]
            rest = substr($0, RSTART + RLENGTH)
            while (match(rest, /\.[A-Z0-9_]+\( *[^()]*\)/)) {
                pin = substr(rest, RSTART + 1, RLENGTH - 1)
                rest = substr(rest, RSTART + RLENGTH)
                name = pin; sub(/\(.*/, "", name)
                net = pin; sub(/^[^(]*\( */, "", net); sub(/ *\)$/, "", net)
                if (name == "D") data[head[2]] = net
                if (name == "X") drivers[net] = drivers[net] " " head[2]
            }
        }
        END {
            for (i = 1; i <= count; i++) {
                flop = list[i]
                cluster = flop; sub(/_[a-z0-9]+_[0-9]+$/, "", cluster)
                source = drivers[data[flop]]; sub(/^ /, "", source)
                if (cell[flop] !~ /^sky130_fd_sc_hd__dfrtp_[0-9]+$/)
                    print flop " is " (flop in cell ? cell[flop] : "not in the netlist") ", not a dfrtp spare"
                else if (source !~ ("^" cluster "_mux2_[0-9]+$") || cell[source] !~ /^sky130_fd_sc_hd__mux2_[0-9]+$/)
                    print flop "/D (" data[flop] ") is driven by " (source == "" ? "no mux2" : source) \
                        ", not by a mux2 of its cluster"
            }
        }' "$netlist")
    [[ ${#faults[@]} -eq 0 ]] || fail "$(printf "%s; " "${faults[@]}" | sed "s/; $//")"
    spare_cells=${#spares[@]}
fi

# Every scan flop of the netlist must sit on a chain
flops=$(grep -cE '^ *sky130_fd_sc_hd__sdf(rtp|stp|xtp)_[0-9]+ ' "$netlist")
[[ $((flops + spare_cells)) -eq $listed ]] ||
    fail "$flops scan flops and $spare_cells spare scan cells in the netlist, $listed on the chains"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The cell models are functional, with one unit of delay on each flop and
# latch, so that data never races a clock through buffers and clock gates.
mkdir -p "$build"
log=$build/scan_shift.log
start=$SECONDS
status=0
timeout "$timeout_s" poppy sim -DFUNCTIONAL '-DUNIT_DELAY=#1' --timescale 1ns/1ps \
    --threads "$threads" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "$netlist" "$bench" \
    --top scan_shift_tb "${plusargs[@]}" > "$log" 2>&1 || status=$?
elapsed=$((SECONDS - start))

if ! grep -E '^(CHAIN|SCAN|FATAL)' "$log"; then
    grep -v -e ': warning:' -e '^poppy: warning' "$log" | tail -n 5
fi
echo "scan-shift: simulated in $elapsed s, log in $log"

passed=$(grep -c '^CHAIN .* PASS$' "$log")
failed=$((8 - passed))
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$log"; then
    [[ $status -eq 124 ]] && echo "scan-shift: timed out after $timeout_s s"
    [[ $failed -eq 0 ]] && failed=1
fi
echo "scan-shift: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
