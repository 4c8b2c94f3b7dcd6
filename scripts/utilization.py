#!/usr/bin/env python3
# =============================================================================
# utilization.py  Utilization and cell growth of the routed block by kind
# =============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# Kinds of cells that the layout flow adds, by instance name
ADDED_KINDS = [
    ("ties, macro pins", r"\.u_macro_\d+$"),
    ("ties, register pins", r"^shared_sg13g2_tie"),
    ("port buffers", r"^(input|output)\d+$|^port_buffer_"),
    ("scan enable buffers", r"^scan_enable_"),
    ("clock tree", r"^clkbuf_|^clkload\d+$|^clone_clk|_clkinv"),
    ("hold repair", r"^hold\d+$"),
    ("setup and slew repair", r"^(rebuffer|fanout|load_slew|max_cap|split|wire|max_length|gain)\d+$"),
    ("setup repair, rebuilt logic", r"^remap\d+$"),
    ("antenna diodes", r"^ANTENNA_"),
    ("decision ECO, added", r"^eco_decision_"),
    ("fill", r"^FILLER_"),
]

SCAN_FLOPS = re.compile(r"^sg13g2_sdfr")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfr")
TIES = re.compile(r"^sg13g2_tie")

# =============================================================================
# Readers
# =============================================================================


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path, sizes):
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        master, name = match.groups()
        if master in sizes:
            cells[name.lstrip("\\")] = master
    return cells


def read_def(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    core = None
    for match in re.finditer(r"^\s+- (\S+) (\S+)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if rows:
        height = min(int(b[1]) - int(a[1]) for a, b in zip(rows, rows[1:]) if int(b[1]) > int(a[1]))
        left = min(int(r[0]) for r in rows)
        right = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows)
        lower = min(int(r[1]) for r in rows)
        upper = max(int(r[1]) for r in rows) + height
        core = (right - left) * (upper - lower) / units / units
    return cells, core


# =============================================================================
# Growth by kind
# =============================================================================


def kind_of(name):
    for kind, pattern in ADDED_KINDS:
        if re.search(pattern, name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="Cell growth from synthesis to the routed block, by kind.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the flow read")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-plan", help="cone plan of the decision ECO, whose removed cells it names")
    arguments = parser.parse_args()
    eco_removed = set(json.load(open(arguments.eco_plan))["removed_cells"]) if arguments.eco_plan else set()

    sizes = read_sizes(arguments.lef)
    synthesized = read_netlist(arguments.netlist, sizes)
    routed, core = read_def(arguments.layout)
    if core is None:
        print("FAIL  no rows in %s" % arguments.layout)
        return 1

    counts = defaultdict(int)
    areas = defaultdict(float)
    unknown = []
    macro_area = 0.0

    def add(kind, area, count=1):
        counts[kind] += count
        areas[kind] += area

    for name, master in synthesized.items():
        if master.startswith("RM_IHPSG13"):
            continue
        add("synthesized netlist", sizes[master])
        if name not in routed:
            if name in eco_removed:
                kind = "decision ECO, removed"
            elif master.startswith("sg13g2_buf"):
                kind = "removed synthesis buffers"
            else:
                kind = "removed by repair"
            add(kind, -sizes[master], -1)
    for name, master in routed.items():
        if master not in sizes:
            unknown.append("%s (%s, no LEF size)" % (name, master))
            continue
        area = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += area
            continue
        before = synthesized.get(name)
        if before is not None:
            if before == master:
                continue
            if PLAIN_FLOPS.match(before) and SCAN_FLOPS.match(master):
                add("scan flip-flops", area - sizes[before], 0)
            else:
                add("resizing", area - sizes[before], 0)
            continue
        kind = kind_of(name)
        if kind is None:
            unknown.append("%s (%s)" % (name, master))
            continue
        add(kind, area)

    # From the synthesized netlist to the routed block, row by row
    order = ["synthesized netlist", "removed synthesis buffers", "removed by repair", "scan flip-flops",
             "scan enable buffers", "ties, register pins", "ties, macro pins", "port buffers",
             "clock tree", "setup and slew repair", "setup repair, rebuilt logic", "resizing", "hold repair", "antenna diodes"]
    if arguments.eco_plan:
        order += ["decision ECO, removed", "decision ECO, added"]
    print("%-28s %9s %14s" % ("kind", "cells", "area um2"))
    total_count = 0
    total_area = 0.0
    for kind in order:
        print("%-28s %9d %14.1f" % (kind, counts[kind], areas[kind]))
        total_count += counts[kind]
        total_area += areas[kind]
    print("%-28s %9d %14.1f" % ("routed, without fill", total_count, total_area))
    print("%-28s %9d %14.1f" % ("fill", counts["fill"], areas["fill"]))
    synthesized_area = areas["synthesized netlist"]
    print("growth over synthesis       %9.1f%%" % (100.0 * (total_area / synthesized_area - 1.0)))
    print("utilization of the core     %9.1f%%  (cells %.0f and macros %.0f um2 in %.0f um2)"
          % (100.0 * (total_area + macro_area) / core, total_area, macro_area, core))

    # The rows must add up to the cells of the layout
    placed = sum(1 for name, master in routed.items()
                 if not master.startswith("RM_IHPSG13") and kind_of(name) != "fill")
    if not unknown and total_count != placed:
        print("FAIL  the rows give %d cells, the layout has %d" % (total_count, placed))
        return 1

    if unknown:
        for line in unknown[:20]:
            print("FAIL  unclassified cell %s" % line)
        print("FAIL  %d cells of no known kind" % len(unknown))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
