#!/usr/bin/env bash
# ============================================================================
# equiv.sh : equivalence of the placed netlist and the RTL
# ============================================================================
# Usage: equiv.sh NETLIST FOLDER "RTL" "LIBS" STAGES BUDGET_S THREADS
set -euo pipefail

netlist=$(readlink -f "$1")
folder=$2
rtl=$3
libs=$4
stages=$(readlink -f "$5")
budget=$6
threads=$7
top=repair_analyzer
synth=${SYNTH_EXE:-gatesyn}
equiv=${EQUIV_EXE:-eqcheck}

for file in "$netlist" $rtl $libs; do
    if [[ ! -f $file ]]; then
        echo "equiv: missing input $file"
        exit 1
    fi
done
if [[ ! -f $stages/hints.lec ]]; then
    echo "equiv: no synthesis stages in $stages"
    exit 1
fi

# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")
cd "$folder"

lib_args=()
lib_list=()
for lib in $libs; do
    cp "$lib" "in/$(basename "$lib")"
    lib_args+=(--lib "in/$(basename "$lib")")
    lib_list+=("'in/$(basename "$lib")'")
done
cp -r "$stages" in/stages

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so both sides lose them. scan_en is held low, which is the
# functional mode.
"$synth" ref --top $top "${lib_args[@]}" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v $rtl > ref.log 2>&1 ||
    { echo "equiv: FAIL (no reference, see $folder/ref.log)"; exit 1; }

python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
body, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv: the netlist has no scan_out[7:0] output")
open(sys.argv[2], "w").write(header + ";" + body)
PYTHON

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Two asynchronous clocks: the rule on pulses is off, so glitches and
# crossings are left to the crossing check.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${lib_list[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

set +e
"$equiv" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 20 run.log
if [[ $status -ne 0 ]]; then
    echo "equiv: FAIL (eqcheck exit $status; only 0 is a proof)"
    exit 1
fi
echo "equiv: pass"
