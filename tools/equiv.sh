#!/bin/sh
# ---------------------------------------------------------------------------
# equiv.sh   eqcheck of a layout netlist against the RTL
# ---------------------------------------------------------------------------
# usage: tools/equiv.sh NETLIST OUT_DIR LIBERTY... -- RTL...
# Exit status is eqcheck's: only 0 (equivalent) passes. EQUIV_CONSTANTS
# may replace the held inputs (default {scan_en: 0, test_mode: 0}), and
# EQUIV_THREADS limits eqcheck's threads.

set -eu
netlist=$(readlink -f "$1")
out=$2
shift 2

libs=""
while [ "$1" != "--" ]; do
    libs="$libs $(readlink -f "$1")"
    shift
done
shift
rtl=""
for file in "$@"; do
    rtl="$rtl $(readlink -f "$file")"
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in"
mkdir -p "$out/in"
cd "$out"

# reference from the RTL; the scan outputs exist only in the layout
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top fde $lib_flags --ignore-assertions --remove-port scan_out \
    -o in/ref.v --findings in/findings.txt $rtl > ref.log 2>&1

# the netlist without its scan outputs, which are compared in shift mode only
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)', r'\1wire\2', body, count=1, flags=re.M)
open(sys.argv[2], 'w').write(head + sep + body)
PY

lib_list=""
for lib in $libs; do
    lib_list="$lib_list'$lib', "
done
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'fde'
verilog_design2_top: 'fde'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: ${EQUIV_CONSTANTS:-{scan_en: 0, test_mode: 0\}}
budget_wall_s: 1500
${EQUIV_THREADS:+threads: $EQUIV_THREADS
}report_json: report.json
JOB

eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
grep -h "Verdict" eqcheck.log | tail -1
exit $status
