#!/bin/sh
# ---------------------------------------------------------------------------
# equiv_rtl.sh   eqcheck of the RTL against an earlier revision's RTL
# ---------------------------------------------------------------------------
# usage: tools/equiv_rtl.sh REVISION OUT_DIR LIST cut|compared LIBERTY... -- RTL...
# The synthesis inputs come from SYNTH_* as in the Makefile, and
# EQUIV_THREADS limits eqcheck's threads. Exit status is eqcheck's: only 0
# (equivalent) passes, and 2 (no answer) fails. A step before the proof that
# fails, or a report that cannot be read, exits 5, so that it never reads as
# 1 (not equivalent). With the pins compared, exit 1 means that exactly the
# listed pins differ, and any other set of points exits 6.

set -eu
revision=$1
out=$2
list=$(readlink -f "$3")
clock_pins=$4
shift 4
case $clock_pins in
    cut|compared) ;;
    *) echo "equiv-rtl: the macro clock pins are cut or compared, not '$clock_pins'"; exit 5 ;;
esac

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

root=$(git rev-parse --show-toplevel)
commit=$(git rev-parse --verify "$revision^{commit}")
short=${commit%${commit#???????}}
mkdir -p "$out"
out=$(readlink -f "$out")
old=$out/old

# ---------------------------------------------------------------------------
# Earlier revision, synthesized again when the stamp differs
# ---------------------------------------------------------------------------
stamp="$commit $(sha256sum "$root/tools/synth.tcl" | cut -c1-64) ${NP_TAPS:-1}"
if [ ! -f "$old/fde.v" ] || [ "$(cat "$old/stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -rf "$old"
    mkdir -p "$old/rtl"
    git -C "$root" archive "$commit" rtl | tar -x -C "$old"
    started=$(date +%s)
    (cd "$root" && SYNTH_RTL="$(ls "$old"/rtl/*.v | sort | tr '\n' ' ')" SYNTH_OUT="$old" \
        gatesyn tools/synth.tcl > "$old/synth.log" 2>&1) || { tail -20 "$old/synth.log"; exit 5; }
    echo "equiv-rtl: synthesized the RTL of $short in $(( $(date +%s) - started )) s"
    echo "$stamp" > "$old/stamp"
fi

# ---------------------------------------------------------------------------
# Present RTL, synthesized from a copy
# ---------------------------------------------------------------------------
run=$out/clock_pins_$clock_pins
new=$run/new
rm -rf "$run"
mkdir -p "$new/rtl"
cp $rtl "$new/rtl/" || exit 5
(cd "$new/rtl" && sha256sum *.v) > "$new/rtl.sha256"
started=$(date +%s)
(cd "$root" && SYNTH_RTL="$(ls "$new"/rtl/*.v | sort | tr '\n' ' ')" SYNTH_OUT="$new" \
    gatesyn tools/synth.tcl > "$new/synth.log" 2>&1) || { tail -20 "$new/synth.log"; exit 5; }
echo "equiv-rtl: synthesized the present RTL in $(( $(date +%s) - started )) s"

# ---------------------------------------------------------------------------
# Netlist copies
# ---------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$run/in"
cd "$run"

# Listed registers become ports in both copies. The port gates' macro clock
# pins are disconnected in both unless they are compared, because each
# wrapper checks that its macro clocks tick in exactly the cycles of their
# selects, so the macro does nothing on the edges that differ.
keep_pins=""
[ "$clock_pins" = compared ] && keep_pins=--keep-pins
python3 "$root/tools/equiv_cut.py" "$list" "$old/fde.v" in/old.v $keep_pins || exit 5
python3 "$root/tools/equiv_cut.py" "$list" "$new/fde.v" in/new.v $keep_pins --pins pins.txt || exit 5

# a pass with the pins cut is recorded against both netlists and the list
key=$(cat "$list" "$old/fde.v" "$new/fde.v" | sha256sum | cut -c1-64)

lib_list=""
for lib in $libs; do
    lib_list="$lib_list'$lib', "
done

# ---------------------------------------------------------------------------
# Proof, register by register
# ---------------------------------------------------------------------------
cat > job.yaml <<JOB
input_paths:
  - 'in/old.v'
  - 'in/new.v'
verilog_design1_top: 'fde'
verilog_design2_top: 'fde'
liberty_files: [${lib_list%, }]
registers: paired
clock_gates: as_enables
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 1500
max_reported_differences: 4096
${EQUIV_THREADS:+threads: $EQUIV_THREADS
}report_json: report.json
JOB

started=$(date +%s)
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
grep -h "Verdict" eqcheck.log | tail -1
echo "equiv-rtl: the present RTL against $short's, macro clock pins $clock_pins: exit $status in $(( $(date +%s) - started )) s"

# ---------------------------------------------------------------------------
# Points that differ
# ---------------------------------------------------------------------------
# The first difference comes with every verdict but a pass. The diagnosis,
# when eqcheck writes one, names the points that it found to differ and
# counts the rest as undecided. With the pins compared, exit 1 stands only
# when the points found are exactly the listed pins, and anything else
# exits 6.
if [ "$status" -eq 0 ]; then
    [ "$clock_pins" = cut ] && echo "$key" > passed
    exit 0
fi
python3 - report.json pins.txt "$clock_pins" "$status" "$key" "$out/clock_pins_cut" <<'PY' || exit $?
import json, re, sys

# a crash must not read as exit 1
sys.excepthook = lambda kind, value, trace: (print('equiv-rtl: %s: %s' % (kind.__name__, value)), sys.exit(5))

report_path, pins_path, clock_pins, status, key, cut_run = sys.argv[1:]
try:
    report = json.load(open(report_path))
    first = [point['golden'] for point in report['comparison']['differences']]
except (OSError, ValueError, KeyError, TypeError) as error:
    print('equiv-rtl: no differences read from %s (%s)' % (report_path, error))
    sys.exit(5)
diagnosis = report.get('diagnosis') or {}
failing = [point['golden'] for point in diagnosis.get('failing', [])]
undecided = diagnosis.get('undecided')

points = {}
for point in set(first + failing):
    name = re.sub(r'(\$\S*)?(:\w+)?$', '', point)
    name = re.sub(r'\[\d+\]$', '', name)
    points[name] = points.get(name, 0) + 1
for name in sorted(points):
    print('equiv-rtl: differs: %-48s %5d points' % (name, points[name]))
if failing:
    print('equiv-rtl: diagnosis: %d points differ, %s undecided' % (len(failing), diagnosis.get('undecided')))
else:
    print('equiv-rtl: no diagnosis, so only the first difference is known')

if clock_pins != 'compared' or status != '1':
    sys.exit(int(status))
pins = set(line.strip() for line in open(pins_path) if line.strip())
if not failing or diagnosis.get('failing_found') != len(failing) or not isinstance(undecided, int):
    print('equiv-rtl: the diagnosis does not list the points that differ')
    sys.exit(6)
if set(points) != pins:
    print('equiv-rtl: points other than the listed pins: %s' % ', '.join(sorted(set(points) - pins) or ['none']))
    print('equiv-rtl: listed pins that do not differ: %s' % ', '.join(sorted(pins - set(points)) or ['none']))
    sys.exit(6)

# The diagnosis leaves most points undecided. They are the compare points
# of the proof with the pins cut, which must have passed on the same
# netlists and list.
if undecided:
    try:
        passed = open(cut_run + '/passed').read().strip()
        cut_report = json.load(open(cut_run + '/report.json'))
        cut_points = cut_report['designs'][0]['compare_points']['collected']
        cut_exit = cut_report['exit_code']
    except (OSError, ValueError, KeyError, IndexError) as error:
        print('equiv-rtl: %d points undecided and no passing proof with the pins cut (%s)' % (undecided, error))
        sys.exit(6)
    points_here = report['designs'][0]['compare_points']['collected']
    if passed != key or cut_exit != 0 or points_here != cut_points + len(pins):
        print('equiv-rtl: %d points undecided, and the proof with the pins cut did not pass on these netlists' % undecided)
        sys.exit(6)
    print('equiv-rtl: the other %d compare points passed with the pins cut' % cut_points)
print('equiv-rtl: the points that differ are exactly the %d listed pins' % len(pins))
sys.exit(1)
PY
