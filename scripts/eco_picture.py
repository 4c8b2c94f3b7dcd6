#!/usr/bin/env python3
# =============================================================================
# eco_picture.py  Outlines of the decision ECO's cells on a picture
# =============================================================================

import argparse
import re
import subprocess
import sys


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um, as drawn")
    parser.add_argument("--prefix", default="eco_decision_")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = open(args.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^\s*- (" + re.escape(args.prefix) + r"\S+) (\S+)(?: \+ \S+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                         re.M)
    cells = [(name, master, int(x) / units, int(y) / units) for name, master, x, y, _ in pattern.findall(text)]
    if not cells:
        sys.exit(f"no cell named {args.prefix}* in {args.layout}")

    width = int(subprocess.run(["identify", "-format", "%w", args.input], capture_output=True, text=True,
                               check=True).stdout)
    x0, y0, x1, y1 = args.area
    scale = width / (x1 - x0)
    draws = []
    for name, master, x, y in cells:
        w, h = sizes[master]
        if x < x0 or x + w > x1 or y < y0 or y + h > y1:
            sys.exit(f"{name} lies outside the drawn area")
        left, right = (x - x0) * scale, (x + w - x0) * scale
        top, bottom = (y1 - y - h) * scale, (y1 - y) * scale
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    subprocess.run(["convert", args.input, "-fill", "none", "-stroke", "red", "-strokewidth", "2", *draws,
                    args.output], check=True)
    print(f"{len(cells)} cells outlined in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
