"""Streams the routed top to GDS in KLayout, with the kit's cell layouts and the hardened tile's GDS."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, one top cell each")
parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout and stay empty cells")
parser.add_argument("--pin-datatype", type=int, required=True, help="the kit's datatype of pin shapes")
parser.add_argument("--pin-copies", nargs="*", type=int, default=[], help="datatypes that also get every pin shape")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# reader settings of the kit, with the LEF paths made absolute, since relative ones count from the
# DEF's folder and a miss drops vias or whole macros with only a warning
missing = [path for path in args.lef if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: no LEF {' '.join(missing)}")
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# cells and blocks come from their GDS by the LEF's FOREIGN names
libraries = []
for path in args.cells + args.blocks:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {args.top}")
problems = []


def same_layout(first, second):
    """Both cells hold the same shapes on every layer and the same instances."""
    for index in layout.layer_indexes():
        if not (db.Region(first.shapes(index)) ^ db.Region(second.shapes(index))).is_empty():
            return False
    placed = lambda cell: sorted((layout.cell(inst.cell_index).name, str(inst.trans)) for inst in cell.each_inst())
    return placed(first) == placed(second)


# A block's copy of a kit cell or via arrives renamed (NAME$1). Where it equals the top's own cell,
# its instances move to that cell and the copy goes, so that every kit cell has one layout. The
# levels' DEFs may give one via name to unlike arrays, and such a via keeps its copy.
merged = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or layout.cell(match.group(1)) is None:
        continue
    original = layout.cell(match.group(1))
    if not same_layout(cell, original):
        if not original.name.startswith("VIA"):
            problems.append(f"cell {cell.name} differs from {original.name}")
        continue
    for parent_index in cell.each_parent_cell():
        parent = layout.cell(parent_index)
        for inst in list(parent.each_inst()):
            if inst.cell_index == cell.cell_index():
                inst.cell_index = original.cell_index()
    cell.delete()
    merged += 1

# every cell placed in the top has its layout from a kit or block GDS, but for the macros that
# have none; the reader would draw any other from its LEF's pins
drawn = {cell.name for library in libraries[:len(args.cells)] for cell in library.each_cell()}
drawn |= {library.top_cell().name for library in libraries[len(args.cells):]}
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.name in args.empty or cell.name.startswith("VIA"):
        continue
    if cell.name.split("$")[0] not in drawn:
        problems.append(f"cell {cell.name} has no layout of its own")
    elif cell.is_empty() or cell.bbox().empty():
        problems.append(f"cell {cell.name} has no layout")
for name in args.empty:
    if name not in used:
        problems.append(f"macro {name} is placed nowhere")
orphans = [cell.name for cell in layout.top_cells() if cell.name != args.top]
problems += [f"cell {name} is placed nowhere" for name in orphans]

# blocks: each GDS's top cell is placed in the top and came through whole
for library in libraries[len(args.cells):]:
    name = library.top_cell().name
    if name not in used:
        problems.append(f"block {name} is placed nowhere")
    elif layout.cell(name).dbbox() != library.top_cell().dbbox():
        problems.append(f"block {name} lost shapes in the merge")

# vias of the routing must have come through
via_cells = [name for name in used if name.startswith("VIA")]
if not via_cells:
    problems.append("the GDS holds no via cell, so the LEF's vias were not read")

# pin shapes, copied to the datatypes that the tools of the chip may look for
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != args.pin_datatype:
        continue
    boxes = db.Region(top.shapes(index))
    for datatype in args.pin_copies:
        top.shapes(layout.layer(db.LayerInfo(info.layer, datatype))).insert(boxes)
        copied += boxes.count()

if problems:
    for problem in problems:
        print(f"gds: {problem}")
    sys.exit(1)

# no timestamps, so that the same layout always streams to the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
instances = sum(1 for _ in top.each_inst())
print(f"gds: {args.top}, {instances} instances of {len(used) - len(via_cells)} cells, {len(via_cells)} via cells, "
      f"{merged} block copies of kit cells merged, {copied} pin shapes copied to datatypes "
      f"{' '.join(map(str, args.pin_copies)) or 'none'}")
