#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_order.py
# Pin order of the routed block and its abstract
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit scripts/pin_order.py ODB [--lef LEF --tech-lef TLEF]
                                                  [--rst DOC --run NAME [--commit HASH]]

Lists every pin of the database with its edge, layer and position, and
prints a FAIL line for every pin that leaves the planned pin order. With
--lef, the pins of the abstract must match the database exactly. With --rst,
the regions pin-groups and pin-order of DOC are rewritten. Exits 1 on any
failure.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_tables import commit, literal, paragraph, replace_region, table  # noqa: E402

CORNER_DISTANCE = 250.0
CENTRE_TOLERANCE = 0.05
EDGE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west"}
EDGE_ORDER = ["S", "E", "N", "W"]
SIDE_LAYERS = {"N": "met2", "S": "met2", "E": "met3", "W": "met3"}
CORNER_PORTS = re.compile(r"^(clk_core|clk_cfg|scan_clk|rst_core_n|rst_cfg_n|rst_fe_n|scan_mode|scan_en|"
                          r"scan_in\[\d+\]|scan_out\[\d+\])$")

# Planned edge of each group, by name
GROUPS = [
    (re.compile(r"^fe_ch\d_"), "N"),
    (re.compile(r"^clk_fe$"), "N"),
    (re.compile(r"^sq_"), "S"),
    (re.compile(r"^dma_"), "E"),
    (re.compile(r"^axi_"), "W"),
]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(die, box):
    distances = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    return min(distances, key=distances.get)


def group_of(name):
    """Bus or port name without the bit index."""
    return re.sub(r"\[\d+\]$", "", name)


# ==============================================================================
# Pins of the database
# ==============================================================================

def read_pins(block):
    die = block.getDieArea()
    die = tuple(microns(block, value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    signals = []
    supplies = []
    for bterm in block.getBTerms():
        boxes = [(box.getTechLayer().getName(),) + tuple(microns(block, value) for value in
                                                         (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise RuntimeError(f"{bterm.getName()} has no pin shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies.append((bterm.getName(), bterm.getSigType().lower(), boxes))
            continue
        if len(boxes) != 1:
            raise RuntimeError(f"{bterm.getName()} has {len(boxes)} pin shapes, expected one")
        layer, x1, y1, x2, y2 = boxes[0]
        edge = edge_of(die, (x1, y1, x2, y2))
        signals.append({
            "name": bterm.getName(), "edge": edge, "layer": layer,
            "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
            "direction": bterm.getIoType().lower(),
        })
    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["x"] if pin["edge"] in "NS" else pin["y"]))
    return die, signals, supplies


def deviations(die, signals):
    """Pins that leave the planned order, each with the reason."""
    width = die[2] - die[0]
    found = []
    for pin in signals:
        name, edge, layer = pin["name"], pin["edge"], pin["layer"]
        if layer != SIDE_LAYERS[edge]:
            found.append((name, f"on {layer}, planned {SIDE_LAYERS[edge]} on the {EDGE_NAMES[edge]} edge"))
        if CORNER_PORTS.match(name):
            if pin["x"] - die[0] > CORNER_DISTANCE or pin["y"] - die[1] > CORNER_DISTANCE:
                found.append((name, f"at ({pin['x']:.2f}, {pin['y']:.2f}), more than {CORNER_DISTANCE:.0f} um "
                                    "from the south-west corner"))
            continue
        planned = [side for pattern, side in GROUPS if pattern.match(name)]
        if not planned:
            found.append((name, "belongs to no planned group"))
            continue
        if edge != planned[0]:
            found.append((name, f"on the {EDGE_NAMES[edge]} edge, planned {EDGE_NAMES[planned[0]]}"))
        lane = re.match(r"^fe_ch(\d)_", name)
        if lane:
            index = int(lane.group(1))
            if not die[0] + index * width / 4 <= pin["x"] <= die[0] + (index + 1) * width / 4:
                found.append((name, f"at x {pin['x']:.2f}, outside the quarter of lane {index}"))
        if name == "clk_fe" and abs(pin["x"] - (die[0] + width / 2)) > CENTRE_TOLERANCE * width:
            found.append((name, f"at x {pin['x']:.2f}, away from the centre of the north edge"))

    axi = [pin for pin in signals if pin["name"].startswith("axi_")]
    if axi and min(pin["y"] for pin in axi) - die[1] > CORNER_DISTANCE:
        first = min(axi, key=lambda pin: pin["y"])
        found.append((first["name"], f"lowest axi_ pin at y {first['y']:.2f}, not beside the clock corner"))
    return found


# ==============================================================================
# Abstract
# ==============================================================================

def lef_mismatches(block, die, lef, tech_lef):
    """Differences between the pins of the abstract and of the database."""
    database = odb.dbDatabase.create()
    if odb.read_lef(database, tech_lef) is None:
        raise RuntimeError(f"cannot read {tech_lef}")
    library = odb.read_lef(database, lef)
    if library is None:
        raise RuntimeError(f"cannot read {lef}")
    master = library.findMaster(block.getName())
    if master is None:
        raise RuntimeError(f"{lef} has no macro {block.getName()}")

    units = library.getDbUnitsPerMicron()
    in_lef = defaultdict(set)
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                in_lef[mterm.getName()].add((box.getTechLayer().getName(),) + tuple(
                    round(value / units, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    in_database = defaultdict(set)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                in_database[bterm.getName()].add((box.getTechLayer().getName(),) + tuple(
                    round(microns(block, value) - origin, 3) for value, origin in
                    zip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (die[0], die[1], die[0], die[1]))))

    found = []
    for name in sorted(set(in_lef) | set(in_database)):
        if name not in in_lef:
            found.append((name, "missing from the abstract"))
        elif name not in in_database:
            found.append((name, "in the abstract only"))
        elif in_lef[name] != in_database[name]:
            found.append((name, "shapes in the abstract differ from the database"))
    size = (round(master.getWidth() / units, 3), round(master.getHeight() / units, 3))
    if size != (round(die[2] - die[0], 3), round(die[3] - die[1], 3)):
        found.append((block.getName(), f"abstract size {size[0]} x {size[1]} differs from the die"))
    return found, len(in_lef)


# ==============================================================================
# Document
# ==============================================================================

def group_rows(signals):
    """One row for each bus or port group, in the order of the pins."""
    rows = []
    for pin in signals:
        name = group_of(pin["name"])
        position = pin["x"] if pin["edge"] in "NS" else pin["y"]
        if rows and rows[-1]["name"] == name and rows[-1]["edge"] == pin["edge"]:
            row = rows[-1]
            row["count"] += 1
            row["last"] = position
            row["layers"].add(pin["layer"])
            continue
        rows.append({"name": name, "edge": pin["edge"], "count": 1, "first": position, "last": position,
                     "layers": {pin["layer"]}, "direction": pin["direction"]})
    return rows


def write_document(path, source, die, signals, supplies, found):
    coordinate = {"N": "x", "S": "x", "E": "y", "W": "y"}
    groups = [[literal(row["name"]), EDGE_NAMES[row["edge"]], "/".join(sorted(row["layers"])), row["count"],
               f"{coordinate[row['edge']]} {row['first']:.2f}",
               f"{coordinate[row['edge']]} {row['last']:.2f}"] for row in group_rows(signals)]
    if found:
        verdict = [paragraph("The pins below do not follow the planned order."), "",
                   table(["Pin", "Deviation"], [[literal(name), reason] for name, reason in found])]
    else:
        verdict = [paragraph(
            "Every pin follows the planned order: fe\\_ and clk_fe on the north edge with each channel over its "
            "lane and clk_fe at the centre, sq\\_ on the south edge, dma\\_ on the east edge, axi\\_ on the west "
            "edge from the clock corner, and the clocks, resets and scan pins within "
            f"{CORNER_DISTANCE:.0f} um of the south-west corner.")]
    replace_region(path, "pin-groups", "\n".join([
        paragraph(source),
        "",
        paragraph(f"The die is {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um. Positions are pin centres in "
                  "um from the south-west corner of the die. The groups of pins are given below in order along "
                  "each edge, from west to east on the south and north edges and from south to north on the "
                  "east and west edges."),
        "",
        table(["Group", "Edge", "Layer", "Pins", "First", "Last"], groups),
        "",
    ] + verdict))

    pins = [[literal(pin["name"]), EDGE_NAMES[pin["edge"]], pin["layer"], pin["direction"],
             f"{pin['x']:.3f}", f"{pin['y']:.3f}"] for pin in signals]
    supply_rows = []
    for name, kind, boxes in sorted(supplies):
        layers = sorted({box[0] for box in boxes})
        horizontal = all(box[3] - box[1] > box[4] - box[2] for box in boxes)
        centres = sorted((box[2] + box[4]) / 2 if horizontal else (box[1] + box[3]) / 2 for box in boxes)
        widths = sorted({round(box[4] - box[2] if horizontal else box[3] - box[1], 3) for box in boxes})
        supply_rows.append([literal(name), kind, "/".join(layers), len(boxes),
                            "east-west" if horizontal else "north-south",
                            f"{'y' if horizontal else 'x'} {centres[0]:.2f} to {centres[-1]:.2f}",
                            "/".join(f"{width:.2f}" for width in widths)])
    replace_region(path, "pin-order", "\n".join([
        paragraph(source),
        "",
        f"The {len(signals)} signal pins are listed below in the order of section 2.",
        "",
        table(["Pin", "Edge", "Layer", "Direction", "x (um)", "y (um)"], pins),
        "",
        "The supply pins are the met5 straps listed below.",
        "",
        table(["Pin", "Use", "Layer", "Straps", "Direction", "Centres (um)", "Width (um)"], supply_rows),
    ]))


# ==============================================================================
# Main
# ==============================================================================

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--lef")
    parser.add_argument("--tech-lef")
    parser.add_argument("--rst")
    parser.add_argument("--run")
    parser.add_argument("--commit")
    args = parser.parse_args(argv)
    if args.rst and not args.run:
        print("FAIL  --rst needs --run, the name of the run that built the database")
        return 2
    if bool(args.lef) != bool(args.tech_lef):
        print("FAIL  --lef and --tech-lef go together")
        return 2

    failures = 0
    try:
        database = odb.dbDatabase.create()
        if odb.read_db(database, args.odb) is None:
            raise RuntimeError(f"cannot read {args.odb}")
        block = database.getChip().getBlock()
        die, signals, supplies = read_pins(block)
        found = deviations(die, signals)
        print(f"pin_order: {args.odb}, {len(signals)} signal pins, {len(supplies)} supply pins")
        for name, reason in found:
            print(f"FAIL  {name} {reason}")
        failures += len(found)
        if not found:
            print(f"PASS  every signal pin on its planned edge and layer, corner group within "
                  f"{CORNER_DISTANCE:.0f} um of the south-west corner")

        if args.lef:
            mismatches, count = lef_mismatches(block, die, args.lef, args.tech_lef)
            for name, reason in mismatches:
                print(f"FAIL  abstract: {name} {reason}")
            failures += len(mismatches)
            if not mismatches:
                print(f"PASS  abstract {args.lef}: {count} pins with the shapes of the database")

        if args.rst:
            source = (f"Generated by ``scripts/pin_order.py`` from the routed database of run {args.run} "
                      f"(commit {args.commit or commit()}).")
            write_document(args.rst, source, die, signals, supplies, found)
            print(f"pin_order: tables written to {args.rst}")
    except (RuntimeError, ValueError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"pin_order: {'FAIL' if failures else 'PASS'}, {failures} failing items")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
