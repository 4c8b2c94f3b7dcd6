#!/usr/bin/env python3
# =============================================================================
# em_report.py  Supply grid currents against electromigration limits
# =============================================================================
"""Compare the grid currents of em_grid.tcl with the SG13G2 limits.

    python3 scripts/em_report.py build/em/117 --lef TECH.lef

Exits 1 when any wire or via is over its limit, or when an input is missing
or cannot be read.
"""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

# =============================================================================
# Limits
# =============================================================================

# Average current for 11 years at 105 C, from table 2.15 of the SG13G2
# process specification, Rev. 1.2. A wire is allowed mA per um of drawn
# width, or a fixed current in mA up to the width given. A via is allowed
# mA per cut, whatever the cut size, which the LEF cannot express.
# The specification gives no rule for other temperatures or lifetimes, so
# the same figures are held at the 125 C timing corner and the margin of
# the check has to cover the difference.
WIRE_LIMITS = {
    "Metal1":    (1.0, 0.36, 0.36),
    "Metal2":    (2.0, 0.60, 0.30),
    "Metal3":    (2.0, 0.60, 0.30),
    "Metal4":    (2.0, 0.60, 0.30),
    "Metal5":    (2.0, 0.60, 0.30),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
CUT_LIMITS = {
    "Via1": 0.4,
    "Via2": 0.4,
    "Via3": 0.4,
    "Via4": 0.4,
    "TopVia1": 1.4,
    "TopVia2": 10.0,
}
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}


class Limits:
    """Spec limits, checked against the technology LEF and scaled."""

    def __init__(self, lef_path, scale=1.0):
        self.scale = scale
        self.lef_density, self.min_width, self.cut_size = read_lef(lef_path)
        for layer, (density, _, _) in WIRE_LIMITS.items():
            self._agree(layer, density)
        for layer, density in CUT_LIMITS.items():
            self._agree(layer, density)

    def _agree(self, layer, value):
        lef = self.lef_density.get(layer)
        if lef is None or not math.isclose(lef, value, rel_tol=1e-6):
            raise SystemExit(f"EM LIMITS FAIL: {layer} is {lef} in the LEF and {value} "
                             "in the process specification")

    def wire(self, layer, width_um):
        density, fixed, up_to = WIRE_LIMITS[layer]
        if fixed is not None and width_um <= up_to:
            return fixed * self.scale
        return density * width_um * self.scale

    def cut(self, layer):
        return CUT_LIMITS[layer] * self.scale

    def cut_by_area(self, layer):
        """The LEF value read as mA per um2 of cut, for comparison only."""
        return self.lef_density[layer] * self.cut_size.get(layer, 0.0) ** 2 * self.scale


def read_lef(path):
    density, width, cut_size = {}, {}, {}
    layer = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                    layer = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                    layer = None
                elif layer and len(words) >= 3 and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                    density[layer] = float(words[2].rstrip(";"))
                elif layer and words[:1] == ["WIDTH"] and len(words) >= 2:
                    try:
                        width.setdefault(layer, float(words[1].rstrip(";")))
                    except ValueError:
                        pass
    except OSError as error:
        raise SystemExit(f"EM LIMITS FAIL: {error}")
    if not density:
        raise SystemExit(f"EM LIMITS FAIL: no DCCURRENTDENSITY in {path}")
    # Via1 has no WIDTH in the LEF, and its cut is drawn 0.19 um like the others
    for cut in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"):
        cut_size[cut] = width.get(cut, 0.19)
    return density, width, cut_size


# =============================================================================
# Drawn grid
# =============================================================================

BIN_UM = 5.0
VIA_REACH_UM = 10.0


class Index:
    """Rectangles by layer in square bins, for point lookups."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[layer, i, j].append((box, item))

    def find(self, layer, x, y, margin=0.0):
        found = []
        for i in range(int((x - margin) // BIN_UM), int((x + margin) // BIN_UM) + 1):
            for j in range(int((y - margin) // BIN_UM), int((y + margin) // BIN_UM) + 1):
                for box, item in self.bins.get((layer, i, j), ()):
                    if (box[0] - margin <= x <= box[2] + margin
                            and box[1] - margin <= y <= box[3] + margin):
                        found.append((box, item))
        return found


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"EM GRID FAIL: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        raise SystemExit(f"EM GRID FAIL: {path} is empty or lacks {columns}")
    return rows


def read_grid(folder, net):
    shapes = Index()
    for row in read_table(os.path.join(folder, f"{net}.shapes.tsv"),
                          ["layer", "xmin", "ymin", "xmax", "ymax"]):
        box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
        shapes.add(row["layer"], box, None)
    vias = Index()
    for number, row in enumerate(read_table(os.path.join(folder, f"{net}.vias.tsv"),
                                            ["cut", "xmin", "ymin", "xmax", "ymax", "cuts"])):
        box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
        vias.add(row["cut"], box, (number, int(row["cuts"])))
    return shapes, vias


# =============================================================================
# Solver currents
# =============================================================================

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_currents(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SystemExit(f"EM GRID FAIL: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise SystemExit(f"EM GRID FAIL: {path} does not start with the solver's header")
        rows = []
        for number, fields in enumerate(reader, 2):
            try:
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]),
                             abs(float(fields[6])) * 1e3))
            except (IndexError, ValueError):
                raise SystemExit(f"EM GRID FAIL: {path} line {number} cannot be read")
    if not rows:
        raise SystemExit(f"EM GRID FAIL: {path} holds no current")
    return rows


def wire_width(shapes, layer, x0, y0, x1, y1):
    """Width of the drawn wire that carries a solver segment."""
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    found = shapes.find(layer, xm, ym, 1e-3)
    if not found:
        return None
    if abs(y1 - y0) < 1e-4 < abs(x1 - x0):
        box = max(found, key=lambda entry: entry[0][2] - entry[0][0])[0]
        return box[3] - box[1]
    if abs(x1 - x0) < 1e-4 < abs(y1 - y0):
        box = max(found, key=lambda entry: entry[0][3] - entry[0][1])[0]
        return box[2] - box[0]
    return min(min(box[2] - box[0], box[3] - box[1]) for box, _ in found)


def check_net(folder, net, limits):
    shapes, vias = read_grid(folder, net)
    rows = read_currents(os.path.join(folder, f"{net}.current.csv"))
    elements = []
    unmapped = defaultdict(int)
    via_rows = defaultdict(list)

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                raise SystemExit(f"EM GRID FAIL: no limit for {layer0}")
            width = wire_width(shapes, layer0, x0, y0, x1, y1)
            if width is None:
                # Take the narrowest wire the layer allows
                width = limits.min_width[layer0]
                unmapped[layer0] += 1
            limit = limits.wire(layer0, width)
            elements.append({"net": net, "kind": "wire", "layer": layer0,
                             "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "size": width,
                             "current": current, "limit": limit, "ratio": current / limit})
            continue

        cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
        if cut is None:
            raise SystemExit(f"EM GRID FAIL: no cut layer between {layer0} and {layer1}")
        # Merged solver nodes can sit a few um off the via, more on the
        # top metals, whose node pitch is coarse
        best = None
        for x, y in ((x1, y1), (x0, y0)):
            for box, (number, cuts) in vias.find(cut, x, y, VIA_REACH_UM):
                outside = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                if best is None or outside < best[0]:
                    best = (outside, number, cuts)
        element = {"net": net, "kind": "via", "layer": cut, "x": x1, "y": y1, "current": current}
        if best is None:
            unmapped[cut] += 1
            element["cuts_total"], element["via"] = 1, None
        else:
            element["cuts_total"], element["via"] = best[2], best[1]
            via_rows[best[1]].append(element)
        elements.append(element)

    # The solver models an array as one resistor or as one per cut, so the
    # cuts of a via are shared evenly by the resistors found in it
    for element in elements:
        if element["kind"] != "via":
            continue
        share = len(via_rows[element["via"]]) if element["via"] is not None else 1
        cuts = element["cuts_total"] / share
        limit = limits.cut(element["layer"]) * cuts
        element.update(size=cuts, limit=limit, ratio=element["current"] / limit,
                       area_ratio=element["current"] / (limits.cut_by_area(element["layer"]) * cuts))
    return elements, unmapped, len(rows)


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of em_grid.tcl")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limit-scale", type=float, default=1.0,
                        help="factor on every limit, to see the check fail")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--report", help="report file, besides standard output")
    args = parser.parse_args()

    limits = Limits(args.lef, args.limit_scale)
    lines = []
    elements = []
    for net in ("VDD", "VSS"):
        found, unmapped, count = check_net(args.folder, net, limits)
        elements += found
        mapped = "all mapped" if not unmapped else "unmapped, checked at the narrowest width or one cut: " + \
            ", ".join(f"{layer} {number}" for layer, number in sorted(unmapped.items()))
        lines.append(f"{net}: {count} solver resistors, {mapped}")

    power = os.path.join(args.folder, "power.txt")
    if os.path.exists(power):
        with open(power) as handle:
            lines += ["", *[line.rstrip() for line in handle]]

    lines += ["", "Worst ratio by layer", ""]
    lines.append(f"{'net':4} {'layer':9} {'elements':>8} {'max_mA':>9} {'worst_ratio':>11}")
    by_layer = defaultdict(list)
    for element in elements:
        by_layer[element["net"], element["layer"]].append(element)
    for (net, layer), group in sorted(by_layer.items()):
        lines.append(f"{net:4} {layer:9} {len(group):8d} {max(e['current'] for e in group):9.4f} "
                     f"{max(e['ratio'] for e in group):11.5f}")

    worst = sorted(elements, key=lambda element: element["ratio"], reverse=True)
    lines += ["", f"Worst {args.top} wires and vias", ""]
    lines.append(f"{'net':4} {'kind':4} {'layer':9} {'x_um':>9} {'y_um':>9} {'width_um/cuts':>13} "
                 f"{'current_mA':>10} {'limit_mA':>9} {'ratio':>8}")
    for element in worst[:args.top]:
        lines.append(f"{element['net']:4} {element['kind']:4} {element['layer']:9} {element['x']:9.3f} "
                     f"{element['y']:9.3f} {element['size']:13.3f} {element['current']:10.5f} "
                     f"{element['limit']:9.4f} {element['ratio']:8.5f}")

    vias = [element for element in elements if element["kind"] == "via"]
    if vias:
        area = max(vias, key=lambda element: element["area_ratio"])
        lines += ["", f"Cut limits read per um2 of cut instead: worst {area['layer']} at "
                  f"({area['x']:.3f}, {area['y']:.3f}) ratio {area['area_ratio']:.4f}"]

    over = [element for element in elements if element["ratio"] > 1.0]
    top = worst[0]["ratio"]
    lines.append("")
    lines.append(f"Limit scale {args.limit_scale:g}, worst ratio {top:.5f}, margin {1.0 / top:.1f}x")
    lines.append(f"EM GRID FAIL: {len(over)} elements over the limit" if over else "EM GRID PASS")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
