#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan, pin and layer targets of a placed fce
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit scripts/check_floorplan.py DESIGN.odb"""

import re
import sys
from collections import defaultdict

import odb

START_UTILIZATION      = 46.0
UTILIZATION_TOLERANCE  = 0.5
ASPECT                 = 1.6
ASPECT_TOLERANCE       = 0.01
BUS_CHANNEL            = 60.0
NARROW_CHANNEL         = 20.0
NARROW_FACE_PINS       = 9
CORNER_DISTANCE        = 250.0
READ_REGISTER_DISTANCE = 50.0

# A final utilization above about 68% has failed to route on met1 to met4.
PLACED_UTILIZATION_MAX = 68.0

TABLE_MASTER  = "sky130_sram_1kbyte_1rw1r_32x256_8"
RECORD_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"

PIN_SIDES = [
    ("fe_", "N", "met2"),
    ("clk_fe", "N", "met2"),
    ("sq_", "S", "met2"),
    ("dma_", "E", "met3"),
    ("axi_", "W", "met3"),
]
CORNER_PORTS = ["clk_core", "clk_cfg", "scan_clk", "rst_core_n", "rst_cfg_n", "rst_fe_n",
                "scan_mode", "scan_en", "scan_in*", "scan_out*"]

results = []


def report(passed, item, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {figure}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# ==============================================================================
# Utilization and outline
# ==============================================================================

def check_outline(block):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    placed_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master_area(block, master)
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and "__decap_" not in master.getName():
            placed_area += area
    if macro_area == 0.0 or placed_area == 0.0:
        raise RuntimeError("no cells or no macros in the database")

    # The floorplan stage records the utilization that sized the core.
    start = odb.dbDoubleProperty.find(block, "start_utilization")
    if start is None:
        raise RuntimeError("the floorplan stage left no start_utilization")
    start = 100.0 * start.getValue()
    placed = 100.0 * (placed_area + macro_area) / core_area
    report(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization_start",
           f"{start:.1f}% of the core sized the outline (target {START_UTILIZATION:.0f}%)")
    report(start <= placed <= PLACED_UTILIZATION_MAX, "utilization_placed",
           f"{placed:.1f}% placed, taps, fill and decap left out (between the start and {PLACED_UTILIZATION_MAX:.0f}%)")

    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    report(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE, "outline_aspect",
           f"{width:.2f} x {height:.2f} um, {aspect:.4f}:1 (target {ASPECT}:1 within 1%)")
    report(width > height, "outline_long_side", "east-west" if width > height else "north-south")
    return core


# ==============================================================================
# Macros
# ==============================================================================

FACES = ("N", "S", "E", "W")


def face_of(box, x, y):
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


def macro_pins(block, inst):
    """Signal pins of a placed macro, each as (name, face)."""
    box = box_um(block, inst.getBBox())
    transform = inst.getTransform()
    pins = []
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            shape = mpin.getGeometry()[0]
            centre = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
            transform.apply(centre)
            x = microns(block, centre.getX())
            y = microns(block, centre.getY())
            pins.append((mterm.getName(), face_of(box, x, y)))
            break
    return pins


def channel(box, face, others, core):
    """Free distance from a macro face to the next macro or the core edge."""
    x1, y1, x2, y2 = box
    if face == "N":
        gaps = [o[1] - y2 for o in others if o[1] >= y2 and o[0] < x2 and o[2] > x1] + [core[3] - y2]
    elif face == "S":
        gaps = [y1 - o[3] for o in others if o[3] <= y1 and o[0] < x2 and o[2] > x1] + [y1 - core[1]]
    elif face == "E":
        gaps = [o[0] - x2 for o in others if o[0] >= x2 and o[1] < y2 and o[3] > y1] + [core[2] - x2]
    else:
        gaps = [x1 - o[2] for o in others if o[2] <= x1 and o[1] < y2 and o[3] > y1] + [x1 - core[0]]
    return min(gaps)


def planned_orientation(name, master):
    if master == TABLE_MASTER and ("seed" in name or "scramble" in name):
        return "R0", "N"
    match = re.search(r"record_buf\D*(\d+)", name)
    if master == RECORD_MASTER and match:
        lane = int(match.group(1))
        return ("R0", "N") if lane < 2 else ("MX", "S")
    return None, None


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    if len(macros) != 6:
        report(False, "macro_count", f"{len(macros)} macros, 6 planned")

    outside = [name for name, b in boxes.items()
               if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]]
    report(not outside, "macro_inside_core",
           "every macro inside the core" if not outside else "outside: " + ", ".join(outside))

    faults = []
    narrowest = {}
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        others = [b for other, b in boxes.items() if other != name]
        for other, b in boxes.items():
            if other != name and box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3]:
                faults.append(f"{name} overlaps {other}")
        counts = defaultdict(int)
        for _, face in macro_pins(block, inst):
            counts[face] += 1
        for face in FACES:
            gap = channel(box, face, others, core)
            pins = counts[face]
            need = BUS_CHANNEL if pins > NARROW_FACE_PINS else NARROW_CHANNEL if pins else 0.0
            if gap <= 0.0 or gap < need:
                faults.append(f"{name} {face} face: {gap:.1f} um for {pins} pins, needs {need:.0f}")
            key = "bus" if pins > NARROW_FACE_PINS else "narrow"
            narrowest[key] = min(narrowest.get(key, 1e9), gap)
    report(not faults, "macro_spacing",
           f"narrowest channel {narrowest.get('bus', 0):.1f} um on a bus face, "
           f"{narrowest.get('narrow', 0):.1f} um on a face of 9 pins or fewer"
           if not faults else "; ".join(faults))

    faults = []
    for inst in macros:
        name = inst.getName()
        master = inst.getMaster().getName()
        orient, read_face = planned_orientation(name, master)
        if orient is None:
            faults.append(f"{name} is not in the region map")
            continue
        if inst.getOrient() != orient:
            faults.append(f"{name} is {inst.getOrient()}, planned {orient}")
        faces = {face for pin, face in macro_pins(block, inst) if pin.startswith("dout1")}
        if faces != {read_face}:
            faults.append(f"{name} read port faces {','.join(sorted(faces))}, planned {read_face}")
    report(not faults, "macro_orientation",
           "tables R0, record buffers 0 and 1 R0, 2 and 3 MX, read ports as planned"
           if not faults else "; ".join(faults))

    # Every read-data pin has its register close by.
    farthest = 0.0
    far = []
    for inst in macros:
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("dout") or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            px, py = (pin.xMin() + pin.xMax()) / 2, (pin.yMin() + pin.yMax()) / 2
            for load in iterm.getNet().getITerms():
                if load.getInst() == inst:
                    continue
                cell = load.getInst().getBBox()
                cx, cy = (cell.xMin() + cell.xMax()) / 2, (cell.yMin() + cell.yMax()) / 2
                distance = microns(block, abs(cx - px) + abs(cy - py))
                farthest = max(farthest, distance)
                if distance > READ_REGISTER_DISTANCE:
                    far.append(f"{inst.getName()}/{iterm.getMTerm().getName()} {distance:.0f} um")
    report(not far, "read_registers",
           f"every read-data pin's register within {farthest:.1f} um (at most {READ_REGISTER_DISTANCE:.0f})"
           if not far else f"{len(far)} beyond {READ_REGISTER_DISTANCE:.0f} um, first: " + ", ".join(far[:4]))

    # The channels between SRAMs carry soft or partial placement blockages,
    # except the read channel between the record rows, which holds the
    # read-data registers and the drain.
    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    uncovered = []
    for name, box in boxes.items():
        for face in ("E", "N"):
            if face == "N" and re.search(r"record_buf[01]\b", name):
                continue
            others = [b for other, b in boxes.items() if other != name]
            gap = channel(box, face, others, core)
            edge = core[2] if face == "E" else core[3]
            if (box[2] if face == "E" else box[3]) + gap >= edge - 1e-3:
                continue
            if face == "E":
                middle = (box[2] + gap / 2, (box[1] + box[3]) / 2)
            else:
                middle = ((box[0] + box[2]) / 2, box[3] + gap / 2)
            if not any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in blockages):
                uncovered.append(f"{face} of {name}")
    report(not uncovered, "channel_keepouts",
           f"{len(blockages)} blockages cover every channel between SRAMs"
           if not uncovered else "no blockage " + ", ".join(uncovered))


# ==============================================================================
# Pins
# ==============================================================================

def check_pins(block, die):
    width = die[2] - die[0]
    faults = []
    counts = defaultdict(int)
    lane_faults = []
    corner_faults = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            faults.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        x = microns(block, (box.xMin() + box.xMax()) / 2)
        y = microns(block, (box.yMin() + box.yMax()) / 2)
        side = face_of(die, x, y)

        for prefix, planned_side, planned_layer in PIN_SIDES:
            if name.startswith(prefix):
                counts[prefix] += 1
                if side != planned_side or layer != planned_layer:
                    faults.append(f"{name} on {side} {layer}")
                break

        lane = re.match(r"fe_ch(\d)_", name)
        if lane and not int(lane.group(1)) * width / 4 <= x <= (int(lane.group(1)) + 1) * width / 4:
            lane_faults.append(name)
        if name == "clk_fe" and abs(x - width / 2) > 0.05 * width:
            lane_faults.append(name)

        if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in CORNER_PORTS):
            counts["corner"] += 1
            if x > CORNER_DISTANCE or y > CORNER_DISTANCE:
                corner_faults.append(name)

    report(not faults and all(counts[p] for p, _, _ in PIN_SIDES), "pin_sides",
           "fe_ north, sq_ south, dma_ east, axi_ west, met2 north and south, met3 east and west "
           f"({sum(counts[p] for p, _, _ in PIN_SIDES)} ports)"
           if not faults else "; ".join(faults[:12]))
    report(not lane_faults, "pin_lanes",
           "fe_chN over lane N, clk_fe at the centre" if not lane_faults else ", ".join(lane_faults[:12]))
    report(counts["corner"] > 0 and not corner_faults, "pin_corner",
           f"{counts['corner']} clock, reset and scan ports within {CORNER_DISTANCE:.0f} um of the south-west corner"
           if not corner_faults else ", ".join(corner_faults[:12]))


# ==============================================================================
# Layers
# ==============================================================================

def check_layers(block):
    tech = block.getDb().getTech()

    def layer_name(level):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        return layer.getName() if layer else "unset"

    signal = (layer_name(block.getMinRoutingLayer()), layer_name(block.getMaxRoutingLayer()))
    clock = (layer_name(block.getMinLayerForClock()), layer_name(block.getMaxLayerForClock()))
    allowed = {"met1", "met2", "met3", "met4"}
    passed = signal[0] == "met1" and signal[1] == "met4" and clock[1] in allowed and clock[0] in allowed
    report(passed, "routing_layers", f"signals {signal[0]} to {signal[1]}, clocks {clock[0]} to {clock[1]}")

    faults = []
    supply_layers = defaultdict(set)
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer().getName() if not shape.isVia() else None
                if layer and supply:
                    supply_layers[net.getName()].add(layer)
                elif layer == "met5":
                    faults.append(f"signal {net.getName()} on met5")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() not in allowed:
                    faults.append(f"port {bterm.getName()} on {shape.getTechLayer().getName()}")
    if not supply_layers:
        faults.append("no supply grid")
    for net, layers in supply_layers.items():
        if not {"met4", "met5"} <= layers:
            faults.append(f"{net} grid lacks met4 or met5")
    report(not faults, "supply_layers",
           "met5 carries supply only; " + ", ".join(f"{n} on {'/'.join(sorted(l))}" for n, l in sorted(supply_layers.items()))
           if not faults else "; ".join(faults[:12]))


# ==============================================================================
# Scan
# ==============================================================================

def source_net(net):
    """Name of the net above any buffers that repair put on this one."""
    for _ in range(64):
        driver = net.getFirstOutput()
        if driver is None or not driver.getInst().getMaster().getName().startswith(("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_")):
            return net.getName()
        net = driver.getInst().findITerm("A").getNet()
        if net is None:
            return None
    return None


def check_scan(block):
    scan_en = block.findBTerm("scan_en")
    enable_net = scan_en.getNet() if scan_en else None
    plain = []
    loose = []
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.search(r"__e?df[a-z]+_\d+$", master):
            plain.append(inst.getName())
            continue
        if not re.search(r"__s[e]?df[a-z]+_\d+$", master):
            continue
        count += 1
        sce = inst.findITerm("SCE")
        if enable_net is None or sce is None or sce.getNet() is None:
            loose.append(inst.getName())
        elif source_net(sce.getNet()) != enable_net.getName():
            loose.append(inst.getName())
    report(count > 0 and not plain and not loose, "scan_cells",
           f"{count} scan flops, each enabled by scan_en"
           if count and not plain and not loose
           else f"{len(plain)} plain flops, {len(loose)} scan flops off scan_en, first: {(plain + loose)[:5]}")


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        db = odb.dbDatabase.create()
        if odb.read_db(db, argv[1]) is None:
            raise RuntimeError(f"cannot read {argv[1]}")
        block = db.getChip().getBlock()
        die = box_um(block, block.getDieArea())
        core = check_outline(block)
        check_macros(block, core)
        check_pins(block, die)
        check_layers(block)
        check_scan(block)
    except Exception as error:
        print(f"FAIL  {'read':<22} {type(error).__name__}: {error}")
        return 1
    failed = results.count(False)
    print(f"check_floorplan: {len(results)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
