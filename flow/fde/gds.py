# ---------------------------------------------------------------------------
# gds.py   GDS of the routed DEF with cell layouts merged
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", default="fde")
parser.add_argument("--keep-npc", action="store_true", help="leave NPC gaps between cells unmerged")
args = parser.parse_args()

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
# The kit's layer map comes from the platform's technology file. Its LEF
# list is replaced by absolute paths, because relative ones count from the
# DEF's folder and the vias would be lost with a warning only.
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_PLATFORM_DIR"], "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
for path in args.gds:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in final.each_cell()
           if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: cell {name} has no layout")
for name in orphans:
    print(f"gds: cell {name} is placed nowhere")
if empty or orphans:
    sys.exit(1)

# ---------------------------------------------------------------------------
# Pin shapes
# ---------------------------------------------------------------------------
# The DEF's pins arrive on the pin datatype (16) only. They are copied to
# the drawing datatype (20), so that the block's metal reaches its pin.
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin_layer = final.find_layer(layer_number, 16)
    if pin_layer is None:
        continue
    drawing_layer = final.layer(layer_number, 20)
    shapes = final_top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            final_top.shapes(drawing_layer).insert(shape)
            copied += 1

# ---------------------------------------------------------------------------
# NPC merge
# ---------------------------------------------------------------------------
# Some abutting cells leave their nitride poly cut shapes less than the
# 0.27 um spacing apart (o21ai_1 beside and2_0 leaves a 0.16 um notch), which
# the rules require to be merged by hand. Every gap and notch under 0.27 um
# is filled in the top cell (a closing by 0.134 um, since the gaps lie on the
# 5 nm grid), and the merged layer must then pass its width and spacing
# rules.
npc_layer = final.layer(95, 20)
npc = db.Region(final_top.begin_shapes_rec(npc_layer)).merged()
half_space = int(round(0.134 / final.dbu))
fills = npc.sized(half_space).sized(-half_space) - npc
if not args.keep_npc:
    final_top.shapes(npc_layer).insert(fills)
    npc = (npc + fills).merged()
min_npc = int(round(0.27 / final.dbu))
npc_errors = [("spacing", pair) for pair in npc.space_check(min_npc).each()]
npc_errors += [("width", pair) for pair in npc.width_check(min_npc).each()]
for rule, pair in npc_errors[:10]:
    box = pair.bbox()
    print(f"gds: NPC {rule} under 0.27 um at ({box.center().x * final.dbu:.3f}, {box.center().y * final.dbu:.3f})")
print(f"gds: {fills.count()} NPC gaps under 0.27 um" + (" left open" if args.keep_npc else " filled"))
if npc_errors:
    sys.exit(f"gds: {len(npc_errors)} NPC width or spacing errors remain")

final.write(args.out)
print(f"gds: {len(list(final.each_cell()))} cells, {copied} pin shapes copied to datatype 20")
print(f"gds: wrote {args.out}")
