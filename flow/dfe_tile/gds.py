"""Streams a routed DEF to GDS with the kit's cell layouts, in KLayout."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--pin-datatype", type=int, required=True, help="the kit's datatype of pin shapes")
parser.add_argument("--pin-copies", nargs="*", type=int, default=[], help="datatypes that also get every pin shape")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# reader settings of the kit, with the LEF paths given in full, since relative ones count from the
# DEF's folder and a miss drops the vias with only a warning
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False

# the cells come from their GDS by the LEF's FOREIGN names
libraries = []
for path in args.cells:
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

# every cell placed in the top has its layout
problems = []
used = set()
for index in top.called_cells():
    cell = layout.cell(index)
    used.add(cell.name)
    if cell.is_empty() or cell.bbox().empty():
        problems.append(f"cell {cell.name} has no layout")
orphans = [cell.name for cell in layout.top_cells() if cell.name != args.top]
problems += [f"cell {name} is placed nowhere" for name in orphans]

# every via that the routing names has its layout, which a LEF that was not read leaves out
vias = set()
with open(args.def_file) as text:
    routing = False
    for line in text:
        if line.startswith(("NETS", "SPECIALNETS")):
            routing = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            routing = False
        elif routing:
            vias.update(re.findall(r"\)\s+(?!MASK\b|NEW\b|RECT\b|VIRTUAL\b)([A-Za-z_][\w.]*)", line))
for via in sorted(vias):
    cell = layout.cell(f"VIA_{via}")
    if cell is None or cell.is_empty():
        problems.append(f"via {via} has no layout")
via_cells = [name for name in used if name.startswith("VIA_")]

# pin shapes, copied to the datatypes that the top's tools look for
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != args.pin_datatype:
        continue
    boxes = db.Region(top.shapes(index))
    for datatype in args.pin_copies:
        target = layout.layer(db.LayerInfo(info.layer, datatype))
        top.shapes(target).insert(boxes)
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
      f"{copied} pin shapes copied to datatypes {' '.join(map(str, args.pin_copies)) or 'none'}")
