# ---------------------------------------------------------------------------
# check_gds.py   Read a hand-off GDS back against its abstract
# ---------------------------------------------------------------------------
import argparse
import csv
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--design", required=True)
args = parser.parse_args()


def fail(message):
    print(f"check_gds: FAIL, {message}")
    sys.exit(1)


def view(suffix):
    return os.path.join(args.dir, args.design + suffix)


# sky130 metal layers, with their pin (16), drawing (20) and label (5) datatypes
metal_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# ---------------------------------------------------------------------------
# Outline of the abstract and the pin table
# ---------------------------------------------------------------------------
with open(view(".lef")) as stream:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", stream.read(), re.MULTILINE)
if not size:
    fail(f"{view('.lef')} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

with open(view("_pins.csv")) as stream:
    pins = list(csv.DictReader(line for line in stream if not line.startswith("#")))
if not pins:
    fail("the pin table is empty")

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = db.Layout()
try:
    layout.read(view(".gds"))
except RuntimeError as error:
    fail(f"{view('.gds')} does not read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    fail(f"top cells {tops}, not {args.design} alone")
top = layout.cell(args.design)
box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"extent {box} differs from the abstract's {width} x {height} um")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells without layout, such as {empty[0]}")

# Every pin needs its label, its pin shape and its drawn metal at the pin
# table's point, or the top's router cannot reach it.
for pin in pins:
    name, layer = pin["name"], pin["layer"]
    if layer not in metal_layers:
        fail(f"pin {name} is on {layer}, which is not a metal layer")
    number = metal_layers[layer]
    point = db.DPoint(float(pin["x_um"]), float(pin["y_um"]))
    probe = db.DBox(point, point).enlarged(0.001, 0.001)
    for datatype, what in ((16, "pin shape"), (20, "drawn metal")):
        index = layout.find_layer(number, datatype)
        if index is None or not any(True for _ in top.shapes(index).each_touching(probe)):
            fail(f"no {what} of {name} on {layer} at ({point.x}, {point.y})")
    index = layout.find_layer(number, 5)
    texts = [] if index is None else [shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts)]
    if name not in texts:
        fail(f"no label {name} on {layer}")

# and no labelled signal pin may be missing from the pin table
labels = set()
for layer, number in metal_layers.items():
    index = layout.find_layer(number, 5)
    if index is not None:
        labels.update(shape.text_string for shape in top.shapes(index).each(db.Shapes.STexts))
unlisted = sorted(labels - {"VDD", "VSS"} - {pin["name"] for pin in pins})
if unlisted:
    fail(f"{len(unlisted)} labelled pins are not in the pin table, such as {unlisted[0]}")

print(f"check_gds: {view('.gds')}, top cell {args.design}, {width} x {height} um, "
      f"{len(list(layout.each_cell()))} cells, {len(pins)} pins labelled with pin shape and metal")
