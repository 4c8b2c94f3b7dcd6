#!/usr/bin/env python3
# =============================================================================
# area_budget.py  Placed cell area by design unit and floorplan zone
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

MACRO_PREFIX = "RM_IHPSG13"
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# Groups by unescaped instance name or by master, first match wins
RULES = [
    ("ties, macro pins",        "added", r"\.u_macro_\d+$",                   None),
    ("intake",                  "unit",  r"^u_front\.u_intake\.",             None),
    ("line store and wrappers", "unit",  r"^u_front\.u_line_store\.",         None),
    ("column sums",             "unit",  r"^u_front\.u_column_sums\.",        None),
    ("window",                  "unit",  r"^u_front\.u_window\.",             None),
    ("front other",             "unit",  r"^u_front\.",                       None),
    ("lane {}",                 "unit",  r"^u_solve\.g_lane\[(\d+)\]\.",      None),
    ("threshold",               "unit",  r"^u_solve\.u_threshold\.",          None),
    ("cumulant with dispatch",  "unit",  r"^u_solve\.",                       None),
    ("output FIFO storage",     "unit",  r"^u_record_out\.g_entry\[\d+\]\.",  None),
    ("record output",           "unit",  r"^u_record_out\.",                  None),
    ("reset and sync",          "unit",  r"^u_\w+_reset\.|\.u_\w+_sync\.",    None),
    ("ring",                    "unit",  r"^u_ring\.",                        None),
    ("config",                  "unit",  r"^u_config\.",                      None),
    ("clock tree",              "added", r"^clkbuf_|^clkload\d+$|^clone_clk", None),
    ("clock gates, unnamed",    "added", None,                                r"^sg13g2_s?lgcp"),
    ("hold buffers",            "added", r"^hold\d+$",                        None),
    ("repair buffers",          "added", r"^(rebuffer|fanout|load_slew|max_cap|max_length|split|wire|gain|remap)\d+$",
                                                                              None),
    ("port buffers",            "added", r"^(input|output)\d+$|^port_buffer_", None),
    ("scan enable buffers",     "added", r"^scan_enable_",                    None),
    ("tie cells",               "added", None,                                r"^sg13g2_tie"),
    ("tap cells",               "added", r"^(TAP|PHY)_",                      r"tapcell"),
    ("antenna cells",           "added", r"^ANTENNA_",                        r"antenna"),
    ("fill",                    "fill",  None,                                r"^sg13g2_(fill|decap)_"),
    ("synthesis logic",         "logic", r"^_\d+_$",                          None),
]
COMPILED = [(names and re.compile(names), masters and re.compile(masters)) for _, _, names, masters in RULES]
FILL = COMPILED[-2][1]


def classify(name, master):
    for index, (names, masters) in enumerate(COMPILED):
        match = (names and names.search(name)) or (masters and masters.search(master))
        if match:
            return RULES[index][0].format(*match.groups()), RULES[index][1], index
    return "other", "other", len(RULES)


# =============================================================================
# Readers
# =============================================================================

def read_lef(paths, units):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                name, pin = words[1], None
            elif name and pin is None and words[:1] == ["SIZE"]:
                sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[name].add(pin)
            elif pin and words == ["END", pin]:
                pin = None
    return sizes, outputs


def read_def(path):
    layout = {"units": 1000, "rows": [], "cells": {}, "blockages": [], "nets": []}
    section, statement, collecting = None, "", False
    for line in open(path):
        text = line.strip()

        # Connections come ahead of the first "+" of a net, routing after it
        if section == "NETS":
            if text.startswith("- "):
                layout["nets"].append([])
                collecting = True
            if collecting:
                layout["nets"][-1].extend(CONNECTION.findall(text.split("+", 1)[0].split(";", 1)[0]))
                collecting = "+" not in text and ";" not in text
        elif section in ("COMPONENTS", "BLOCKAGES") and not text.startswith("END "):
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "COMPONENTS":
                head = re.match(r"\s*- (\S+) (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                location = place and (int(place.group(2)), int(place.group(3)), place.group(4))
                layout["cells"][head.group(1)] = (head.group(2), location)
            elif re.match(r"\s*- PLACEMENT", statement):
                partial = re.search(r"\+ PARTIAL (\S+)", statement)
                share = 1.0 - float(partial.group(1)) / 100.0 if partial else 1.0
                for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    x0, y0, x1, y1 = map(int, corners)
                    layout["blockages"].append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), share))
            statement = ""

        if section and text.startswith("END ") and text.split()[1] == section:
            section = None
        elif section is None and re.match(r"[A-Z]+ \d+ ;$", text):
            section = text.split()[0]
        elif section is None and text.startswith("UNITS DISTANCE MICRONS"):
            layout["units"] = int(text.split()[3])
        elif section is None and text.startswith("ROW "):
            words = text.split()
            layout["rows"].append([words[2]] + [int(words[index]) for index in (3, 4, 7, 9, 11, 12)])
    return layout


def outline(master, location, sizes):
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# =============================================================================
# Zones
# =============================================================================

def short_macro(name):
    name = re.sub(r"(\.u_macro|\.u_sram)+$", "", name.replace("\\", ""))
    return re.sub(r"^(u_|gen_)", "", name.split(".")[-1])


def build_zones(core, macros, row_height):
    columns = []
    for name, box in sorted(macros, key=lambda macro: macro[1][0]):
        if columns and box[0] < max(other[2] for _, other in columns[-1]):
            columns[-1].append((name, box))
        else:
            columns.append([(name, box)])
    if len(columns) != 2:
        return None, "found %d macro columns, expected 2" % len(columns)

    left, lower, right, upper = core
    low = min(box[1] for _, box in macros)
    top = max(box[3] for _, box in macros)
    zones = [("south band", [(left, lower, right, low)], "")]
    gaps, edges = [], []
    for side, column in zip(("west", "east"), columns):
        column_left = min(box[0] for _, box in column)
        column_right = max(box[2] for _, box in column)
        edges.append((column_left, column_right))
        below, floor, count = None, low, 0
        for name, box in sorted(column, key=lambda macro: macro[1][1]) + [(None, (0, top, 0, top))]:
            rect = (column_left, floor, column_right, box[1])
            if box[1] <= floor:
                pass
            elif below is None or name is None:
                zones.append(("%s column %s" % (side, "head" if below else "foot"), [rect], ""))
            elif box[1] - floor > 2 * row_height:
                count += 1
                remark = "%s channel %d lies between the %s and %s macros." % (
                    side.capitalize(), count, short_macro(below), short_macro(name))
                zones.append(("%s channel %d" % (side, count), [rect], remark))
            else:
                gaps.append(rect)
            below, floor = name, box[3]
    if edges[1][0] <= edges[0][1]:
        return None, "the macro columns overlap, so there is no spine"
    zones.append(("spine", [(edges[0][1], low, edges[1][0], top)], ""))
    zones.append(("north band", [(left, top, right, upper)], ""))
    if gaps:
        zones.append(("back-to-back gaps", gaps, "Back-to-back gaps are the %d places where macros are 2 rows apart"
                      " or less." % len(gaps)))
    return zones, None


def covered(rect, obstacles):
    x0, y0, x1, y1 = rect
    pieces = [(max(box[0], x0), max(box[1], y0), min(box[2], x1), min(box[3], y1), share)
              for box, share in obstacles]
    pieces = [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]
    xs = sorted({piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    ys = sorted({piece[1] for piece in pieces} | {piece[3] for piece in pieces})
    total = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            share = max((piece[4] for piece in pieces
                         if piece[0] <= xa and xb <= piece[2] and piece[1] <= ya and yb <= piece[3]), default=0.0)
            total += share * (xb - xa) * (yb - ya)
    return total


# =============================================================================
# Synthesis logic by connection
# =============================================================================

# Synthesis flattened the hierarchy, so most combinational cells have bare
# names. Each takes the unit of most of its load pins, and added buffers carry
# a unit along so that repair never breaks the chain. A cell that drives no
# labelled load takes the unit of its drivers instead.
def spread(pending, neighbours, labels, rank):
    while True:
        found = {}
        for cell in pending:
            votes = Counter(labels[other] for other in neighbours.get(cell, ()) if other in labels)
            if votes:
                found[cell] = min(votes, key=lambda unit: (-votes[unit], rank[unit]))
        if not found:
            return
        labels.update(found)
        pending.difference_update(found)


def attribute(layout, groups, outputs, rank):
    loads, drivers = defaultdict(list), defaultdict(list)
    cells = layout["cells"]
    for net in layout["nets"]:
        pins = [(inst, pin in outputs[cells[inst][0]]) for inst, pin in net if inst in cells]
        for source in [inst for inst, output in pins if output]:
            loads[source].extend(inst for inst, output in pins if not output)
        for sink in [inst for inst, output in pins if not output]:
            drivers[sink].extend(inst for inst, output in pins if output)

    labels = {name: group for name, (group, kind, _) in groups.items() if kind == "unit"}
    pending = {name for name, (_, kind, _) in groups.items() if kind in ("added", "logic", "other")}
    spread(pending, loads, labels, rank)
    by_loads = set(labels)
    spread(pending, drivers, labels, rank)
    return labels, by_loads


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Placed cell area by design unit and floorplan zone.")
    parser.add_argument("--def", dest="layout", metavar="DEF", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--output", help="report file, standard output if omitted")
    arguments = parser.parse_args()

    layout = read_def(arguments.layout)
    units = layout["units"]
    square = float(units * units)
    sizes, outputs = read_lef(arguments.lef, units)
    cells, rows = layout["cells"], layout["rows"]

    # Core, macros and zones
    masters = {master for master, _ in cells.values()} | {row[0] for row in rows}
    failures = ["no LEF size for %s" % name for name in sorted(masters - set(sizes))]
    macros = [(name, outline(master, location, sizes)) for name, (master, location) in cells.items()
              if master.startswith(MACRO_PREFIX) and location and master in sizes]
    failures += ([] if rows else ["the DEF has no rows"]) + ([] if macros else ["the DEF has no placed macros"])
    if not failures:
        extents = [(x, y, x + (count_x - 1) * step_x + sizes[site][0], y + (count_y - 1) * step_y + sizes[site][1])
                   for site, x, y, count_x, count_y, step_x, step_y in rows]
        core = tuple(pick(extent[index] for extent in extents) for index, pick in enumerate((min, min, max, max)))
        zones, problem = build_zones(core, macros, sizes[rows[0][0]][1])
        failures += [problem] if problem else []
    if failures:
        print("\n".join("FAIL  " + failure for failure in failures[:20]))
        return 1

    # Area by group and zone
    groups = {name: classify(name.replace("\\", ""), master) for name, (master, _) in cells.items()}
    rank = {group: (index, group) for group, _, index in groups.values()}
    rank.setdefault("other", (len(RULES), "other"))
    labels, by_loads = attribute(layout, groups, outputs, rank)
    table, inferred, counts, placed = defaultdict(int), defaultdict(int), Counter(), defaultdict(int)
    for name, (master, location) in cells.items():
        group, kind, _ = groups[name]
        if master.startswith(MACRO_PREFIX):
            continue
        area = sizes[master][0] * sizes[master][1]
        if kind == "logic":
            group = labels.get(name, "other")
            inferred[group] += area
        zone = "elsewhere"
        if location:
            x0, y0, x1, y1 = outline(master, location, sizes)
            zone = next((zone for zone, rects, _ in zones for box in rects
                         if box[0] <= (x0 + x1) / 2 < box[2] and box[1] <= (y0 + y1) / 2 < box[3]), zone)
        table[group, zone] += area
        counts[group] += 1
        placed[zone] += 0 if kind == "fill" else area

    lines = []
    say = lines.append
    say("Area budget of %s" % arguments.layout)
    say("Core %.2f x %.2f um, %d rows, %d macros, %d standard cells" % ((core[2] - core[0]) / units,
        (core[3] - core[1]) / units, len(rows), len(macros), len(cells) - len(macros)))
    say("")

    # Zones
    say("A cell belongs to the zone that holds its centre. Bounds are in um, areas in um2. Free area is the")
    say("zone area less the macros and the PLACEMENT blockages inside it. A partial blockage removes")
    say("(100 - max density) percent of what it covers, and overlaps count once.")
    say("%-18s %8s %8s %8s %8s %10s %9s %9s %10s %10s %6s" % ("zone", "left", "right", "bottom", "top",
        "area", "macros", "blocked", "free", "placed", "fill %"))
    solid = [(box, 1.0) for _, box in macros]
    names = [zone[0] for zone in zones] + (["elsewhere"] if any(zone == "elsewhere" for _, zone in table) else [])
    for name, rects, _ in zones + ([("elsewhere", [], "")] if "elsewhere" in names else []):
        bounds = ["%.2f" % (rects[0][index] / units) for index in (0, 2, 1, 3)] if len(rects) == 1 else [""] * 4
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rects)
        in_macros = sum(covered(box, solid) for box in rects)
        blocked = sum(covered(box, solid + layout["blockages"]) for box in rects)
        fill = "%6.1f" % (100.0 * placed[name] / (area - blocked)) if area > blocked else "%6s" % "-"
        say(("%-18s" + " %8s" * 4 + " %10.1f %9.1f %9.1f %10.1f %10.1f %s") % tuple([name] + bounds + [
            area / square, in_macros / square, (blocked - in_macros) / square, (area - blocked) / square,
            placed[name] / square, fill]))
    say("\n".join(remark for _, _, remark in zones if remark))
    say("Zones cover %.1f um2 and macros %.1f um2 of the %.1f um2 core." % (
        sum((box[2] - box[0]) * (box[3] - box[1]) for _, rects, _ in zones for box in rects) / square,
        sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in macros) / square,
        (core[2] - core[0]) * (core[3] - core[1]) / square))
    say("")

    # Rules
    say("A cell takes the group of the first rule that matches its unescaped name or its master.")
    say("%-24s %-74s %7s" % ("group", "name or master", "cells"))
    matched = Counter(index for _, _, index in groups.values())
    for index, (group, _, names_pattern, masters_pattern) in enumerate(RULES + [("other", "", "anything else", None)]):
        pattern = " or ".join(filter(None, [names_pattern, masters_pattern and "master " + masters_pattern]))
        say("%-24s %-74s %7d" % (group.format("N"), pattern, matched[index]))
    logic = [name for name, (_, kind, _) in groups.items() if kind == "logic"]
    through_loads = sum(1 for name in logic if name in by_loads)
    through_drivers = sum(1 for name in logic if name in labels) - through_loads
    say("Synthesis logic has bare names. A cell takes the unit of most of its load pins, looking through")
    say("added buffers, or else the unit of its drivers. Of %d cells, %d went by loads, %d by drivers"
        % (len(logic), through_loads, through_drivers))
    say("and %d to other. The by net column gives their area." % (len(logic) - through_loads - through_drivers))
    say("")

    # Groups by zone
    say("Placed cell area in um2 by group and zone. Fill is listed apart and left out of the total.")
    shorts = [re.sub(r" band| channel| column|back-to-back ", "", name) for name in names]
    say("%-24s" % "group" + "".join("%10s" % short for short in shorts)
        + "%11s %10s %7s" % ("total", "by net", "cells"))
    listed = sorted({group for group, _ in table if group != "fill"}, key=lambda group: rank[group])
    total = sum(table[group, name] for group in listed for name in names)
    grouped = sum(counts[group] for group in listed)
    entries = [(group, [table[group, name] for name in names], inferred[group], counts[group]) for group in listed]
    entries.append(("total", [placed[name] for name in names], sum(inferred.values()), grouped))
    entries.append(("fill", [table["fill", name] for name in names], 0, counts["fill"]))
    for group, row, by_net, count in entries:
        say("%-24s" % group + "".join("%10.1f" % (area / square) for area in row)
            + "%11.1f %10.1f %7d" % (sum(row) / square, by_net / square, count))
    say("")

    # Totals against the DEF
    standard = [master for master, _ in cells.values()
                if not master.startswith(MACRO_PREFIX) and not FILL.search(master)]
    expected = sum(sizes[master][0] * sizes[master][1] for master in standard)
    status = "PASS" if total == expected and grouped == len(standard) else "FAIL"
    say("%s  groups hold %.4f um2 in %d cells, the DEF has %.4f um2 in %d standard cells without fill"
        % (status, total / square, grouped, expected / square, len(standard)))

    report = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(report)
    else:
        sys.stdout.write(report)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
