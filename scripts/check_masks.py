"""Compares two GDS files of a level layer by layer and fails where a layer below M1 changed."""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = re.compile(r"[MV][1-9]")
FRONT_END = {"well", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect", "lig", "lisd", "v0", "sdt",
             "slvt", "lvt", "sramvt", "p_sub"}
SITE_UM = 0.054

layouts = {}
stores = []


def kit_names(platform):
    """Layer names by (layer, datatype), from the kit's layer properties and its LEF/DEF layer map."""
    names = {}
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    with open(technology) as handle:
        for name, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", handle.read()):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
    if not names:
        raise OSError(f"no layer names in {properties}")
    return names


def base_name(names, key, pin_datatypes):
    """The layer's own name without its datatype's purpose (M4 for 'M4 pin'), or None."""
    name = names.get(key)
    if name is None and key[1] in pin_datatypes:
        name = names.get((key[0], 0))
    if name is None:
        return None
    return re.split(r"[ .]", name)[0]


def layer_label(names, key, pin_datatypes):
    name = names.get(key)
    if name is None and key[1] in pin_datatypes and names.get((key[0], 0)):
        name = f"{base_name(names, key, pin_datatypes)} pin copy"
    return name or "unnamed"


def classify(names, key, pin_datatypes):
    base = base_name(names, key, pin_datatypes)
    if base is None:
        return "unknown layer"
    if ROUTING.fullmatch(base):
        return "metal or via, allowed"
    if base.lower() in FRONT_END:
        return "below M1"
    return "not a metal or via layer"


def labels(cell, index, store):
    texts = db.Texts(cell.begin_shapes_rec(index), store)
    if texts.is_empty():
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def compare_layer(key):
    """XOR of one layer in deep mode, with the labels compared as (string, position) sets."""
    started = time.time()
    shapes = area = text_changes = 0
    cells = []
    for side in ("before", "after"):
        layout, top = layouts[side]
        index = layout.find_layer(db.LayerInfo(*key))
        cells.append((layout, top, index))
    # one store per process, so that the hierarchy is built once for all its layers
    if not stores:
        stores.append(db.DeepShapeStore())
    store = stores[0]
    regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
               for layout, top, index in cells]
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        shapes = difference.count()
        area = difference.area() * cells[0][0].dbu ** 2
    texts = [labels(top, index, store) if index is not None else collections.Counter()
             for layout, top, index in cells]
    if texts[0] != texts[1]:
        text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return key, shapes, area, text_changes, time.time() - started


def read(path, top_name):
    if not os.path.isfile(path):
        raise OSError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise OSError(f"{path} has no cell {top_name}")
    return layout, top


def move_one_cell(layout, top):
    """Moves the first placed kit cell of the top that is no fill, decap or tap cell by one site."""
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) \
                and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            before = instance.dtrans
            instance.transform(db.DTrans(SITE_UM, 0))
            return f"{name} at {before} moved by {SITE_UM} um"
    raise OSError("the top places no kit cell")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--pin-datatypes", nargs="*", type=int, default=[],
                        help="datatypes that the flow adds pin copies on, named after their layer")
    parser.add_argument("--expect-rerouted", action="store_true",
                        help="fails unless the shapes of a metal or via layer differ")
    parser.add_argument("--fault", choices=("moved",))
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    try:
        names = kit_names(arguments.platform)
        layouts["before"] = read(arguments.before, arguments.top)
        layouts["after"] = read(arguments.after, arguments.top)
    except (OSError, ElementTree.ParseError, RuntimeError) as error:
        print(f"FAIL check-masks: {error}")
        return 2
    if arguments.fault == "moved":
        print(f"fault moved: {move_one_cell(*layouts['after'])}")
    loaded = time.time() - started

    failures = []
    (before, before_top), (after, after_top) = layouts["before"], layouts["after"]
    if before.dbu != after.dbu:
        print(f"FAIL check-masks: database units differ ({before.dbu} and {after.dbu} um)")
        return 1
    if before_top.dbbox() != after_top.dbbox():
        failures.append(f"bounding box of {arguments.top}: {before_top.dbbox()} -> {after_top.dbbox()}")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        print("FAIL check-masks: neither file holds a layer")
        return 2

    # layers spread over worker processes, which share the layouts read above
    if arguments.threads > 1:
        with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
            results = list(pool.imap_unordered(compare_layer, keys))
    else:
        results = [compare_layer(key) for key in keys]

    listed = []
    for key, shapes, area, text_changes, _ in sorted(results):
        if not shapes and not text_changes:
            continue
        kind = classify(names, key, arguments.pin_datatypes)
        line = (f"{key[0]}/{key[1]} {layer_label(names, key, arguments.pin_datatypes)}: {shapes} shapes "
                f"({area:.4f} um2) and {text_changes} labels differ, {kind}")
        listed.append(line)
        if not kind.endswith("allowed"):
            failures.append(line)
    rerouted = [key for key, shapes, _, _, _ in results
                if shapes and classify(names, key, arguments.pin_datatypes).endswith("allowed")]
    if arguments.expect_rerouted and not rerouted:
        failures.append("no metal or via layer differs in its shapes, so the routing change is missing")
    unnamed = [f"{key[0]}/{key[1]}" for key in keys if classify(names, key, arguments.pin_datatypes) == "unknown layer"]
    slowest = max(results, key=lambda result: result[4])

    summary = (f"{arguments.top}, {len(keys)} layers compared, {len(listed)} differ, "
               f"{time.time() - started:.1f} s ({loaded:.1f} s reading)")
    print(f"{'FAIL' if failures else 'PASS'} check-masks: {summary}")
    for line in failures:
        print(f"  fails: {line}")
    for line in listed:
        if line not in failures:
            print(f"  differs: {line}")
    if unnamed:
        print(f"  unnamed layers present: {' '.join(unnamed)}")
    print(f"  slowest layer {slowest[0][0]}/{slowest[0][1]}: {slowest[4]:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
