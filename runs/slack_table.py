# ---------------------------------------------------------------------------
# slack_table.py   Setup and hold by mode and corner from sign-off
# ---------------------------------------------------------------------------
# Prints an RST list table with one column group a report. Setup is the
# worst of sign-off's setup, recovery and output setup items of the mode
# and corner, and hold the worst of hold, removal and output hold, as its
# slack figures give them. A report without one of those figures stops the
# run.
#
#   python3 runs/slack_table.py LABEL=build/signoff/NAME/report.json ...
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="LABEL=path of a sign-off report.json")
args = parser.parse_args()

CORNERS = [("ss", "ss_100C_1v60"), ("tt", "tt_025C_1v80"), ("ff", "ff_n40C_1v95")]
CHECKS = [("func", "setup"), ("shift", "setup"), ("func", "hold"), ("shift", "hold")]

columns = []
for entry in args.reports:
    label, _, path = entry.partition("=")
    try:
        figures = json.load(open(path))["checks"]["slack"]["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"slack_table: {path}: no slack figures ({error})")
    columns.append((label, figures))

header = ["Mode", "Check"] + [f"{label} {short}" for label, _ in columns for short, _ in CORNERS]
rows = []
for mode, check in CHECKS:
    row = [mode, f"{check} (ns)"]
    for label, figures in columns:
        for short, corner in CORNERS:
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                sys.exit(f"slack_table: {label} has no figure {name}")
            row.append(f"{figures[name]['value']:+.3f}")
    rows.append(row)

print(".. list-table::")
print("   :header-rows: 1")
print("")
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
