#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py
# Stream the final DEF with the kit's cell layouts
# ------------------------------------------------------------------------------

"""usage: gds.py DEF GDS TOP --lef LEF ... --layout GDS ... --map MAP
(run with the klayout Python)"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS layer/datatype of the cuts from li1 up to met5
VIA_LAYERS = {
    "mcon": (67, 44),
    "via":  (68, 44),
    "via2": (69, 44),
    "via3": (70, 44),
    "via4": (71, 44),
}


def routed_vias(def_path, lef_paths):
    """Number of via placements in the NETS section of a DEF."""
    names = set()
    for path in lef_paths:
        names.update(re.findall(r"^VIA (\S+)", Path(path).read_text(), re.M))
    text = Path(def_path).read_text()
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        names.update(re.findall(r"^\s*- (\S+)", vias.group(1), re.M))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        return 0
    return sum(1 for token in nets.group(1).split() if token in names)


def parse(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    return parser.parse_args(argv)


def main(argv):
    args = parse(argv)
    inputs = [args.def_path, args.map, *args.lef, *args.layout]
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"gds.py: missing {' '.join(missing)}", file=sys.stderr)
        return 1

    # Every path is made absolute, since the reader would otherwise take
    # LEF and map paths relative to the DEF's folder and drop the vias.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = str(Path(args.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_cell_outlines = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(Path(args.def_path).resolve()), options)
    top_index = layout.cell(args.top).cell_index()

    # The LEF abstracts are emptied and filled from the kit's layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            abstracts.add(cell.name)
            cell.clear()
    for path in args.layout:
        layout.read(str(Path(path).resolve()))

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    faults = []
    for cell in result.each_cell():
        if cell.name != args.top and cell.is_empty():
            faults.append(f"cell {cell.name} has no layout")
        if cell.name != args.top and cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is not placed")

    # Every via of the routed nets must be in the stream: the DEF's routing
    # vias are counted by name and held against the via cells placed at the top.
    routed = routed_vias(args.def_path, args.lef)
    streamed = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA"):
            streamed += instance.size()
    if routed == 0:
        faults.append("no vias in the DEF's routed nets")
    if streamed < routed:
        faults.append(f"{streamed} vias streamed for {routed} in the DEF's routed nets")

    cuts = {}
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = result.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        cuts[name] = count
        if count == 0:
            faults.append(f"no {name} cuts")

    macros = sorted(name for name in abstracts if name.startswith("sky130_sram_"))
    for name in macros:
        cell = result.cell(name)
        if cell is None or cell.is_empty() or cell.child_cells() == 0:
            faults.append(f"macro {name} has no layout")
    if not macros:
        faults.append("no SRAM macro in the layout")

    instances = sum(1 for _ in top.each_inst())
    print(f"gds.py: {len(abstracts)} cell masters, {instances} instances at the top")
    print(f"gds.py: macros {' '.join(sorted(macros))}")
    print(f"gds.py: {routed} vias in the DEF's routed nets, {streamed} via cells placed at the top")
    print("gds.py: cut shapes " + ", ".join(f"{name} {count}" for name, count in cuts.items()))

    if faults:
        for fault in faults:
            print(f"gds.py: {fault}", file=sys.stderr)
        return 1

    result.write(args.gds_path)
    print(f"gds.py: wrote {args.gds_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
