# ---------------------------------------------------------------------------
# gate_checks.py   Clock-gating setup and hold from sign-off's timing
# ---------------------------------------------------------------------------
# Prints an RST list table of the worst setup and hold slack at the enable
# pins of the clock gates, by mode and corner, with the number of checks.
# The figures are sign-off's own endpoint slacks (timing/MODE/CORNER/sta.tsv).
# A missing file, a corner without gate checks or an unread slack line stops
# the run.
#
#   python3 runs/gate_checks.py LABEL=build/signoff/NAME ...
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+", help="LABEL=sign-off output folder of a level")
args = parser.parse_args()

MODES   = ["func", "shift"]
CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]


def worst(path):
    found = {"setup": [], "hold": []}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"gate_checks: {path}:{number}: unread slack line")
            check, endpoint = fields[2], fields[5]
            if check not in found or not endpoint.endswith("/GATE"):
                continue
            try:
                found[check].append(float(fields[4]))
            except ValueError:
                sys.exit(f"gate_checks: {path}:{number}: unread slack {fields[4]!r}")
    for check, values in found.items():
        if not values:
            sys.exit(f"gate_checks: {path}: no {check} check at a clock gate")
    return {check: (min(values), len(values)) for check, values in found.items()}


columns = []
for entry in args.levels:
    label, _, folder = entry.partition("=")
    figures = {}
    for mode in MODES:
        for short, corner in CORNERS:
            path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                sys.exit(f"gate_checks: {path} is missing")
            figures[mode, short] = worst(path)
    columns.append((label, figures))

header = ["Mode", "Corner"] + [f"{label} {check}" for label, _ in columns for check in ("setup", "hold")]
rows = []
for mode in MODES:
    for short, _ in CORNERS:
        row = [mode, short]
        for _, figures in columns:
            for check in ("setup", "hold"):
                slack, count = figures[mode, short][check]
                row.append(f"{slack:+.3f} ns ({count})")
        rows.append(row)

print(".. list-table::")
print("   :header-rows: 1")
print("")
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
