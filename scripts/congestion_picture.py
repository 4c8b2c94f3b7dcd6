#!/usr/bin/env python3
# =============================================================================
# congestion_picture.py  Global-route overflow over the placed block
# =============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                             text[start:end], re.M):
        cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, cells


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_overflow(path, units):
    boxes = []
    for match in re.finditer(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(path).read()):
        x1, y1, x2, y2 = (round(float(v) * units) for v in match.groups())
        boxes.append((x1, y1, x2, y2))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflowed gcells over the block.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the global router")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, cells = read_def(arguments.layout)
    sizes = read_sizes(arguments.lef, units)
    overflow = read_overflow(arguments.congestion, units)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    logic = layout.layer(3, 0)
    marks = layout.layer(4, 0)

    top.shapes(outline).insert(db.Box(die[0], die[1], die[2], die[3]))
    for name, master, x, y, orient in cells:
        if master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = macros if master.startswith("RM_IHPSG13") else logic
        top.shapes(layer).insert(db.Box(x, y, x + width, y + height))

    # Each overflowed gcell is drawn 30 um wide, so that it shows at this scale
    grow = 15 * units
    for x1, y1, x2, y2 in overflow:
        top.shapes(marks).insert(db.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    styles = {outline: ("#000000", 0), macros: ("#9a9a9a", 0), logic: ("#4a78c0", 0), marks: ("#e00000", 0)}
    for layer_index, (color, pattern) in styles.items():
        properties = lay.LayerProperties()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)
    print("%d overflowed gcell edges drawn from %s" % (len(overflow), arguments.congestion))
    return 0


if __name__ == "__main__":
    sys.exit(main())
