# ---------------------------------------------------------------------------
# mask_diff.py   Layers on which two GDS files differ
# ---------------------------------------------------------------------------
# Each layer and datatype of either file is flattened and the two are
# compared by XOR. The report gives, for each, the area and the number of
# polygons that differ. The run fails when a layer that may not change
# differs, when a file has no such top cell, or when a file cannot be read.
#
#   python3 mask_diff.py --before A.gds --after B.gds --may mcon,met1,...
#       --out report.txt
import argparse
import sys

import klayout.db as db

# sky130 GDS numbers of the drawn, pin and label layers
NAMES = {
    (64, 20): "nwell", (64, 5): "nwell label", (64, 16): "nwell pin", (64, 59): "pwell label",
    (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon",
    (95, 20): "npc", (93, 44): "nsdm", (94, 20): "psdm", (75, 20): "hvi", (78, 44): "hvtp",
    (81, 4): "areaid.sc", (81, 23): "areaid.st", (81, 2): "areaid.dn",
    (67, 20): "li1", (67, 16): "li1 pin", (67, 5): "li1 label", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1 pin", (68, 5): "met1 label", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2 pin", (69, 5): "met2 label", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3 pin", (70, 5): "met3 label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4 pin", (71, 5): "met4 label", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5 pin", (72, 5): "met5 label", (235, 4): "prBoundary",
}

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--may", required=True, help="drawn layers that may differ, comma separated")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
may = set(args.may.split(","))


def fail(message):
    sys.exit(f"mask_diff: {message}")


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


before, before_top = load(args.before)
after, after_top = load(args.after)
if before_top.name != after_top.name:
    fail(f"top cells differ: {before_top.name} and {after_top.name}")
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} and {after.dbu}")

keys = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    fail("no layers")

store = db.DeepShapeStore()
store.threads = args.threads


def region(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


rows = []
faults = []
for key in sorted(keys):
    name = NAMES.get(key, f"{key[0]}/{key[1]}")
    first = region(before, before_top, key)
    second = region(after, after_top, key)
    if key[1] == 5:
        # text layers hold labels, compared as texts
        texts = [db.Texts(top.begin_shapes_rec(layout.find_layer(*key))) if layout.find_layer(*key) is not None
                 else db.Texts() for layout, top in ((before, before_top), (after, after_top))]
        a = sorted(str(text) for text in texts[0].each())
        b = sorted(str(text) for text in texts[1].each())
        changed = len(set(a) ^ set(b))
        rows.append((name, key, 0.0, changed))
        if changed and name.split()[0] not in may:
            faults.append(f"{name} ({key[0]}/{key[1]}): {changed} labels differ")
        continue
    difference = (first ^ second).merged()
    area = difference.area() * before.dbu * before.dbu
    count = difference.count()
    rows.append((name, key, area, count))
    if count and name.split()[0] not in may:
        faults.append(f"{name} ({key[0]}/{key[1]}): {count} polygons, {area:.3f} um2 differ")

with open(args.out, "w") as stream:
    stream.write(f"# mask_diff.py: {args.before} -> {args.after}\n")
    stream.write(f"# layers that may differ: {', '.join(sorted(may))}\n")
    stream.write(f"{'layer':<14} {'gds':>7} {'polygons':>9} {'area um2':>12}\n")
    for name, key, area, count in rows:
        stream.write(f"{name:<14} {key[0]:>3}/{key[1]:<3} {count:>9} {area:>12.3f}\n")
    stream.write(f"faults: {len(faults)}\n")
    for fault in faults:
        stream.write(f"fault: {fault}\n")
changed = [name for name, key, area, count in rows if count]
print(f"mask_diff: {len(rows)} layers compared, differing: {', '.join(changed) if changed else 'none'}")
if faults:
    for fault in faults:
        print(f"mask_diff: fault: {fault}")
    sys.exit(1)
