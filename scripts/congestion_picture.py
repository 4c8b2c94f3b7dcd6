#!/usr/bin/env python3
# =============================================================================
# congestion_picture.py  Global-route overflow and demand over the placed
#                         block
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


# Preferred direction of each routing layer: True for vertical
VERTICAL = {"Metal1": False, "Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False,
            "TopMetal1": True}
# Layers that the SRAM macros obstruct
MACRO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def read_tracks(path):
    """Track positions by layer, in the direction that the layer routes."""
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", open(path).read(), re.M):
        axis, start, count, step, layer = match.groups()
        if layer in VERTICAL and (axis == "X") == VERTICAL[layer]:
            tracks[layer] = (int(start), int(count), int(step))
    return tracks


def tracks_in(track, low, high):
    start, count, step = track
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - 1 - start) // step)
    return max(0, last - first + 1)


def read_demand(path, tracks, adjust, macro_boxes):
    """Crossings of each gcell edge by the guides, over its adjusted tracks."""
    boxes = []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in VERTICAL:
            boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not boxes:
        raise SystemExit("FAIL  no guide boxes in %s" % path)
    gcell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)

    def spans(low, high):
        # The last gcell of a row or column takes the rest of the die
        count = max(1, (high - low) // gcell)
        return [(low + k * gcell, high if k == count - 1 else low + (k + 1) * gcell) for k in range(count)]

    crossings = {}
    extent = {}
    for x1, y1, x2, y2, layer in boxes:
        across, along = ((x1, x2), (y1, y2)) if VERTICAL[layer] else ((y1, y2), (x1, x2))
        edges = [low for low, _ in spans(*along)[1:]]
        for low, high in spans(*across):
            for edge in edges:
                key = (layer, low, edge) if VERTICAL[layer] else (layer, edge, low)
                crossings[key] = crossings.get(key, 0) + 1
                extent[key] = high

    def blocked(layer, x, y):
        if layer not in MACRO_LAYERS:
            return False
        return any(mx1 < x + gcell and x - gcell < mx2 and my1 < y + gcell and y - gcell < my2
                   for mx1, my1, mx2, my2 in macro_boxes)

    ratios = {}
    for (layer, x, y), count in crossings.items():
        if layer not in tracks:
            raise SystemExit("FAIL  no tracks of %s in the DEF" % layer)
        if VERTICAL[layer]:
            capacity = tracks_in(tracks[layer], x, extent[(layer, x, y)])
        else:
            capacity = tracks_in(tracks[layer], y, extent[(layer, x, y)])
        capacity *= 1.0 - adjust.get(layer, 0.0)
        if blocked(layer, x, y) or capacity <= 0:
            continue
        ratios[(layer, x, y)] = count / capacity
    return gcell, ratios


def main():
    parser = argparse.ArgumentParser(description="Draw the global router's overflowed gcells over the block.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--congestion", help="congestion report of the global router, whose edges are drawn red")
    parser.add_argument("--guides", help="route guides, to draw the edges that they fill most")
    parser.add_argument("--config", help="flow settings whose ROUTE_ADJUST_<LAYER> give the capacity held back")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, cells = read_def(arguments.layout)
    sizes = read_sizes(arguments.lef, units)
    overflow = read_overflow(arguments.congestion, units) if arguments.congestion else []
    adjust = {}
    if arguments.config:
        for match in re.finditer(r"^export ROUTE_ADJUST_(\w+)\s*=\s*(\S+)", open(arguments.config).read(), re.M):
            names = [layer for layer in VERTICAL if layer.upper() == match.group(1)]
            if not names:
                raise SystemExit("FAIL  ROUTE_ADJUST_%s names no routing layer" % match.group(1))
            adjust[names[0]] = float(match.group(2))
    elif arguments.guides:
        raise SystemExit("FAIL  --guides needs --config for the capacity held back")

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

    # Edges that the guides fill most, drawn as the gcell below or left of
    # the edge, in three bands of crossings over adjusted tracks
    bands = [(0.9, layout.layer(5, 0), "#ff8c00"), (0.75, layout.layer(6, 0), "#f2d000"),
             (0.6, layout.layer(7, 0), "#b8e08a")]
    if arguments.guides:
        macro_boxes = []
        for name, master, x, y, orient in cells:
            if master.startswith("RM_IHPSG13") and master in sizes:
                width, height = sizes[master]
                macro_boxes.append((x, y, x + width, y + height))
        gcell, ratios = read_demand(arguments.guides, read_tracks(arguments.layout), adjust, macro_boxes)
        fullest = {}
        for (layer, x, y), ratio in ratios.items():
            if VERTICAL[layer]:
                cell = (x, y - gcell)
            else:
                cell = (x - gcell, y)
            fullest[cell] = max(fullest.get(cell, 0.0), ratio)
        for (x, y), ratio in fullest.items():
            for low, layer, _ in bands:
                if ratio >= low:
                    top.shapes(layer).insert(db.Box(x, y, x + gcell, y + gcell))
                    break
        ranked = sorted(ratios.items(), key=lambda item: -item[1])
        print("gcell edges with guides: %d; at or over 100%%: %d, 90%%: %d, 75%%: %d of adjusted tracks"
              % (len(ratios), sum(1 for r in ratios.values() if r >= 1.0),
                 sum(1 for r in ratios.values() if r >= 0.9), sum(1 for r in ratios.values() if r >= 0.75)))
        for (layer, x, y), ratio in ranked[:5]:
            print("  %-9s edge at (%.1f, %.1f) um: %.0f%%" % (layer, x / units, y / units, 100 * ratio))

    # Each overflowed gcell is drawn 30 um wide, so that it shows at this scale
    grow = 15 * units
    for x1, y1, x2, y2 in overflow:
        top.shapes(marks).insert(db.Box(x1 - grow, y1 - grow, x2 + grow, y2 + grow))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    styles = {outline: ("#000000", 0), macros: ("#9a9a9a", 0), logic: ("#4a78c0", 0)}
    for _, layer, color in reversed(bands):
        styles[layer] = (color, 0)
    styles[marks] = ("#e00000", 0)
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
    if arguments.congestion:
        print("%d overflowed gcell edges drawn from %s" % (len(overflow), arguments.congestion))
    return 0


if __name__ == "__main__":
    sys.exit(main())
