#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_image.py
# Picture of a placed DEF for run records
# ------------------------------------------------------------------------------

"""usage: layout_image.py DEF PNG LEF ... [--clock]  (run with the klayout Python)

With --clock the routed met3 and met4 wires of every clock net, which carry
the trees' trunks, are drawn over the cells."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture: die frame, cells, macros, blockages, clock wires, pins
DIE, CELL, MACRO, BLOCKAGE, CLOCK, PIN = range(6)
STYLES = {
    DIE:      (0x000000, 1),
    CELL:     (0x4a78c8, 0),
    MACRO:    (0x505050, 0),
    BLOCKAGE: (0xf0a000, 5),
    CLOCK:    (0xe03c00, 0),
    PIN:      (0xd02020, 0),
}


def macro_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            kind = re.search(r"CLASS\s+(\w+)", body)
            classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def clock_wires(text):
    """Segments of the routed met3 and met4 wires of the clock nets."""
    segments = []
    for entry in re.split(r"\n\s*- ", section(text, "NETS")):
        if "+ USE CLOCK" not in entry:
            continue
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            if not re.match(r"\s*met[34]\b", statement):
                continue
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if last is None:
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and point != last:
                    segments.append((last, point))
                last = point
    return segments


def main(argv):
    clock = "--clock" in argv
    argv = [arg for arg in argv if arg != "--clock"]
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    def_path, png_path, lefs = argv[1], argv[2], argv[3:]

    sizes, classes = macro_sizes(lefs)
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {key: layout.layer(100 + key, 0) for key in STYLES}
    top.shapes(layers[DIE]).insert(db.Box(*die))

    # Tap, fill and decap cells are left out, as they would cover the picture
    placed = 0
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS")):
        master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
        if master not in sizes or re.search(r"tapvpwrvgnd|__fill_|__decap_", master):
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = MACRO if classes.get(master) == "BLOCK" else CELL
        top.shapes(layers[layer]).insert(db.Box(x, y, x + width, y + height))
        placed += 1
    if placed == 0:
        print(f"layout_image.py: no placed components in {def_path}", file=sys.stderr)
        return 1

    # Placement blockages only: the routing blockages over the macros would
    # hide them
    for entry in re.finditer(r"-\s+PLACEMENT[^;]*;", section(text, "BLOCKAGES")):
        for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(0)):
            top.shapes(layers[BLOCKAGE]).insert(db.Box(*[int(v) for v in match.groups()]))

    # Clock wires are drawn 2 um wide so that they show at this scale
    if clock:
        segments = clock_wires(text)
        if not segments:
            print(f"layout_image.py: no routed clock wires in {def_path}", file=sys.stderr)
            return 1
        half = round(1.0 * units)
        for (x1, y1), (x2, y2) in segments:
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(layers[CLOCK]).insert(box)

    # Pins are drawn larger than life so that they show at this scale
    mark = round(4 * units)
    for match in re.finditer(r"\+ PLACED \( (-?\d+) (-?\d+) \)", section(text, "PINS")):
        x, y = int(match.group(1)), int(match.group(2))
        top.shapes(layers[PIN]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (colour, pattern) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{100 + key}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1000, 640)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
