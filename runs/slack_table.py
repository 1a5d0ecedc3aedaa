# ---------------------------------------------------------------------------
# slack_table.py   Setup and hold by mode and corner from sign-off
# ---------------------------------------------------------------------------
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
        items = json.load(open(path))["checks"]["slack"]["items"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"slack_table: {path}: no slack items ({error})")
    found = {}
    for item in items:
        check, mode, corner = item["name"].split("/")
        found[(check, mode, corner)] = float(item["text"].split()[0])
    columns.append((label, found))

header = ["Mode", "Check"] + [f"{label} {short}" for label, _ in columns for short, _ in CORNERS]
rows = []
for mode, check in CHECKS:
    row = [mode, f"{check} (ns)"]
    for label, found in columns:
        for short, corner in CORNERS:
            if (check, mode, corner) not in found:
                sys.exit(f"slack_table: {label} has no {check}/{mode}/{corner}")
            row.append(f"{found[(check, mode, corner)]:+.3f}")
    rows.append(row)

print(".. list-table::")
print("   :header-rows: 1")
print("")
for row in [header] + rows:
    print(f"   * - {row[0]}")
    for cell in row[1:]:
        print(f"     - {cell}")
