# ---------------------------------------------------------------------------
# spare_table.py   Spare cell tables of a routed DEF
# ---------------------------------------------------------------------------
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the SRAM macros")
parser.add_argument("--revision", required=True, help="revision named in the tables")
parser.add_argument("--run", required=True, help="run that made the layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_table: {message}")


# ---------------------------------------------------------------------------
# Macro sizes
# ---------------------------------------------------------------------------
sizes = {}
for lef in args.lef:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and words[1] != "BLOCK":
                macro = None
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail("no block macro in the LEF files")

# ---------------------------------------------------------------------------
# Components and connections
# ---------------------------------------------------------------------------
units = None
macros = []
spares = {}
pins = collections.defaultdict(dict)
section = None
statement = ""
with open(args.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            statement = ""
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if not match:
                    continue
                name, master, x, y = match.groups()
                x, y = float(x) / units, float(y) / units
                if master in sizes:
                    width, height = sizes[master]
                    macros.append((x, y, x + width, y + height))
                elif name.startswith("spare_g"):
                    spares[name] = (master, x, y)
            else:
                head = text.split("+", 1)[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                if not match:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if inst.startswith("spare_g"):
                        pins[inst][pin] = match.group(1)
if units is None or not macros:
    fail(f"{args.def_file}: no units or no macros")
if not spares:
    fail(f"{args.def_file}: no spare cells")

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Macros are grouped into rows by their lower edge, south to north. A point
# between two rows lies in a belt, inside a row's height in a gap, a lake
# east of the row or the west channel.
rows = []
for box in sorted(macros, key=lambda box: box[1]):
    if rows and abs(rows[-1][0][1] - box[1]) < 50.0:
        rows[-1].append(box)
    else:
        rows.append([box])
row_names = ["south", "middle", "north"] if len(rows) == 3 else [f"row {i}" for i in range(len(rows))]
belt_names = ["lower belt", "upper belt"] if len(rows) == 3 else [f"belt {i}" for i in range(len(rows) - 1)]


def region(x, y):
    bottoms = [min(box[1] for box in row) for row in rows]
    tops = [max(box[3] for box in row) for row in rows]
    if y < bottoms[0]:
        return "south channel"
    if y > tops[-1]:
        return "north channel"
    for index, row in enumerate(rows):
        if bottoms[index] <= y <= tops[index]:
            if x < min(box[0] for box in row):
                return "west channel"
            if x > max(box[2] for box in row):
                return f"{row_names[index]} row, east lake"
            return f"{row_names[index]} row, gaps"
        if index + 1 < len(rows) and tops[index] < y < bottoms[index + 1]:
            return belt_names[index]
    fail(f"no region for {x:.1f} {y:.1f}")


# A spare is used once a pin of it is on a net other than its group's tie,
# or its output drives a net. A spare flip-flop is used once its D input
# leaves the tie, whatever its size, because repair can upsize one to drive
# its chain.
def used(name):
    group = re.match(r"(spare_g\d+)", name).group(1)
    tie = f"{group}_tie_lo"
    master = spares[name][0]
    for pin, net in pins[name].items():
        if master.endswith("conb_1"):
            continue
        if "__sdfrtp_" in master:
            if pin == "D" and net != tie:
                return True
            continue
        if net != tie:
            return True
    return False


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def short(master):
    return master.split("__")[-1]


# Each group takes the region of its tie cell, since legalization can put
# a cell of a group just across a region's edge.
group_place = {}
for name, (master, x, y) in spares.items():
    if name.endswith("_tie"):
        group_place[re.match(r"(spare_g\d+)", name).group(1)] = (x, y, region(x, y))

masters = sorted({short(master) for master, x, y in spares.values()})
free = collections.defaultdict(collections.Counter)
taken = []
for name, (master, x, y) in sorted(spares.items()):
    group = re.match(r"(spare_g\d+)", name).group(1)
    if group not in group_place:
        fail(f"group {group} has no tie cell")
    place = group_place[group][2]
    if used(name):
        taken.append((name, short(master), place))
    else:
        free[place][short(master)] += 1

lines = [
    ".. " + "-" * 75,
    ".. spares.rst   Spare cells of " + args.revision,
    ".. " + "-" * 75,
    ".. Generated by flow/fde/spare_table.py from the routed DEF of " + args.revision,
    f".. in run {args.run}. Run make spare-table to write it again.",
    "",
    f"The free spare cells of ``{args.revision}`` are counted below by region and",
    "cell. Each group holds one of every cell and two inverters and two",
    "flip-flops.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Region",
    "     - Groups",
] + [f"     - ``{master}``" for master in masters]
for place in sorted(free):
    groups_here = sum(1 for value in group_place.values() if value[2] == place)
    lines += [f"   * - {place}", f"     - {groups_here}"] + [f"     - {free[place][master]}" for master in masters]
lines += ["   * - All", f"     - {len(group_place)}"] + \
    [f"     - {sum(free[place][master] for place in free)}" for master in masters]
lines.append("")

if taken:
    lines += [
        f"The spare cells that ``{args.revision}`` uses are listed below.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Cell",
        "     - Region",
    ]
    for name, master, place in taken:
        lines += [f"   * - ``{name}``", f"     - ``{master}``", f"     - {place}"]
else:
    lines.append(f"``{args.revision}`` uses no spare cell.")
lines.append("")

lines += [
    "Each group's place is the lower left corner of its tie cell, in um from",
    "the die's origin.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Group",
    "     - x (um)",
    "     - y (um)",
    "     - Region",
]
for group in sorted(group_place):
    x, y, place = group_place[group]
    lines += [f"   * - {group}", f"     - {x:.1f}", f"     - {y:.1f}", f"     - {place}"]
lines.append("")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines))
print(f"spare_table: {len(spares)} spare cells in {len(group_place)} groups, "
      f"{len(taken)} used, written to {args.out}")
