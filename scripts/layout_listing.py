#!/usr/bin/env python3
# =============================================================================
# layout_listing.py  Pin, supply, chain and tie listing of a layout
# =============================================================================
"""Writes the layout listing of the integration notes from a routed DEF.

    python3 scripts/layout_listing.py --run 04 DEF PIN_ORDER SCAN_REPORT \\
        > doc/layout_listing.rst
"""

import argparse
import hashlib
import re
import sys
import textwrap
from collections import Counter, defaultdict

SUPPLY_LAYER = "TopMetal1"
SUPPLY_NETS = ("VDD", "VSS")
PASS_THROUGH = (("sg13g2_buf_", "A", "X", 0), ("sg13g2_dlygate", "A", "X", 0),
                ("sg13g2_inv_", "A", "Y", 1))
TIE_PREFIX = "sg13g2_tie"
MACRO_PREFIX = "RM_IHPSG13_"

problems = []


def refuse(message):
    problems.append(message)


def unescape(name):
    return name.replace("\\", "")


# =============================================================================
# Readers
# =============================================================================


def read_pin_order(path):
    groups = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 2:
            groups.append({"edge": words[0], "name": words[1], "ports": []})
        elif groups:
            groups[-1]["ports"].append(line)
        else:
            refuse(f"pin order names {line} ahead of any group")
    return groups


def read_def(path):
    design = {"units": None, "die": None, "pins": {}, "components": {}, "nets": {}}
    section = None
    pin = None
    net = None
    in_connections = False
    digest = hashlib.sha256()
    with open(path, "rb") as raw:
        for chunk in iter(lambda: raw.read(1 << 20), b""):
            digest.update(chunk)
    design["sha256"] = digest.hexdigest()

    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = tuple(numbers[:4])
        elif re.match(r"(PINS|COMPONENTS|NETS)\s", text):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        elif section == "PINS":
            start = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            if start:
                pin = {"net": start.group(2), "shapes": [], "place": None,
                       "direction": None, "use": None}
                design["pins"][unescape(start.group(1))] = pin
            found = re.search(r"DIRECTION\s+(\S+)", text)
            if found and pin is not None:
                pin["direction"] = found.group(1)
            found = re.search(r"USE\s+(\S+)", text)
            if found and pin is not None:
                pin["use"] = found.group(1)
            found = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if found and pin is not None:
                pin["shapes"].append((found.group(1),) + tuple(int(value) for value in found.groups()[1:]))
            found = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if found and pin is not None:
                pin["place"] = (int(found.group(1)), int(found.group(2)), found.group(3))
        elif section == "COMPONENTS":
            found = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if found:
                design["components"][found.group(1)] = found.group(2)
        elif section == "NETS":
            if text.startswith("- "):
                words = text.split()
                net = []
                design["nets"][words[1]] = net
                in_connections = True
                text = " ".join(words[2:])
            if in_connections and net is not None:
                cut = text.find("+")
                part = text if cut < 0 else text[:cut]
                net.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part))
                if cut >= 0 or text.endswith(";"):
                    in_connections = False

    if design["units"] is None or design["die"] is None:
        refuse(f"{path} has no UNITS or DIEAREA line")
    return design


def read_scan_report(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            chains[int(words[0])] = {"clock": words[1], "scan_in": words[2], "scan_out": words[3],
                                     "length": int(words[4]), "wire_mm": float(words[5])}
    if not chains:
        refuse(f"{path} lists no scan chain")
    return chains


# =============================================================================
# Pins
# =============================================================================


def pin_box(name, pin):
    if pin["place"] is None or not pin["shapes"]:
        refuse(f"pin {name} has no placed shape")
        return None
    x, y, orientation = pin["place"]
    if orientation != "N":
        refuse(f"pin {name} has orientation {orientation}, which the listing does not handle")
        return None
    boxes = [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in pin["shapes"]]
    return boxes


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    edges = []
    if y2 == die[3]:
        edges.append("north")
    if y1 == die[1]:
        edges.append("south")
    if x1 == die[0]:
        edges.append("west")
    if x2 == die[2]:
        edges.append("east")
    return edges


def signal_pins(design, groups):
    die = design["die"]
    listed = {}
    for group in groups:
        for port in group["ports"]:
            if port in listed:
                refuse(f"pin order names {port} twice")
            listed[port] = group
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signals) - set(listed)):
        refuse(f"DEF pin {name} is missing from the pin order")
    for name in sorted(set(listed) - set(signals)):
        refuse(f"pin order names {name}, which the DEF does not have")

    rows = []
    for group in groups:
        for port in group["ports"]:
            if port not in signals:
                continue
            boxes = pin_box(port, signals[port])
            if not boxes:
                continue
            if len(boxes) != 1:
                refuse(f"pin {port} has {len(boxes)} shapes, one expected")
            box = boxes[0]
            if group["edge"] not in edge_of(box, die):
                refuse(f"pin {port} of group {group['name']} is not on the {group['edge']} edge")
            layer, x1, y1, x2, y2 = box
            rows.append({"pin": port, "group": group["name"], "edge": group["edge"],
                         "direction": signals[port]["direction"], "layer": layer,
                         "x": (x1 + x2) / 2, "y": (y1 + y2) / 2,
                         "width": x2 - x1, "height": y2 - y1})
    return rows


def check_order(rows):
    # North pins run west to east, west pins north to south, in file order
    for edge, key, sign in (("north", "x", 1), ("west", "y", -1)):
        along = [row for row in rows if row["edge"] == edge]
        for before, after in zip(along, along[1:]):
            if sign * (after[key] - before[key]) <= 0:
                refuse(f"{edge} edge: {after['pin']} does not follow {before['pin']} as the pin order says")
    for edge in sorted({row["edge"] for row in rows} - {"north", "west"}):
        refuse(f"the pin order places pins on the {edge} edge, which the listing does not order")


# =============================================================================
# Supply straps
# =============================================================================


def supply_straps(design):
    straps = {}
    for net in SUPPLY_NETS:
        pins = [pin for pin in design["pins"].values() if pin["net"] == net and pin["use"] in ("POWER", "GROUND")]
        if not pins:
            refuse(f"no supply pin of {net}")
            continue
        boxes = []
        for pin in pins:
            boxes += pin_box(net, pin) or []
        for layer, *_ in boxes:
            if layer != SUPPLY_LAYER:
                refuse(f"supply pin of {net} has a shape on {layer}, not {SUPPLY_LAYER}")
        straps[net] = sorted(boxes, key=lambda box: box[1])
    return straps


# =============================================================================
# Scan chains
# =============================================================================


def trace_chains(design, report):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    port_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[unescape(pin)] = name
            else:
                net_of[(instance, pin)] = name

    def next_stages(net, parity, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for instance, pin in nets.get(net, []):
            master = components.get(instance, "")
            if pin == "SCD":
                found.append((instance, parity))
                continue
            for prefix, input_pin, output_pin, inverts in PASS_THROUGH:
                if master.startswith(prefix) and pin == input_pin and (instance, output_pin) in net_of:
                    found += next_stages(net_of[(instance, output_pin)], parity ^ inverts, seen)
        return found

    def reaches(net, port, parity, seen):
        if net in seen:
            return None
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and unescape(pin) == port:
                return parity
            master = components.get(instance, "")
            for prefix, input_pin, output_pin, inverts in PASS_THROUGH:
                if master.startswith(prefix) and pin == input_pin and (instance, output_pin) in net_of:
                    found = reaches(net_of[(instance, output_pin)], port, parity ^ inverts, set(seen))
                    if found is not None:
                        return found
        return None

    traced = {}
    for chain, entry in sorted(report.items()):
        if entry["scan_in"] not in port_net or entry["scan_out"] not in port_net:
            refuse(f"chain {chain}: port {entry['scan_in']} or {entry['scan_out']} is not in the DEF")
            continue
        net = port_net[entry["scan_in"]]
        members = []
        parity = 0
        taken = set()
        while True:
            stages = next_stages(net, parity, set())
            if len(stages) != 1:
                if len(stages) > 1:
                    refuse(f"chain {chain}: scan data fans out to {len(stages)} flip-flops after {len(members)}")
                break
            instance, parity = stages[0]
            if instance in taken:
                refuse(f"chain {chain}: {unescape(instance)} is reached twice")
                break
            taken.add(instance)
            members.append(instance)
            if (instance, "Q") not in net_of:
                refuse(f"chain {chain}: {unescape(instance)} drives no net from Q")
                break
            net = net_of[(instance, "Q")]
        end = reaches(net, entry["scan_out"], parity, set())
        if end is None:
            refuse(f"chain {chain}: the last flip-flop of {len(members)} does not reach {entry['scan_out']}")
        elif end:
            refuse(f"chain {chain}: {entry['scan_out']} carries the inverted scan data")
        if len(members) != entry["length"]:
            refuse(f"chain {chain}: {len(members)} flip-flops traced in the DEF, {entry['length']} in the report")
        traced[chain] = members
    return traced


# =============================================================================
# Tied macro pins
# =============================================================================


def macro_ties(design):
    components = design["components"]
    macros = {instance: master for instance, master in components.items() if master.startswith(MACRO_PREFIX)}
    pins = defaultdict(Counter)
    for connections in design["nets"].values():
        ties = [instance for instance, _ in connections if components.get(instance, "").startswith(TIE_PREFIX)]
        if len(ties) != 1:
            continue
        loads = [(instance, pin) for instance, pin in connections if instance not in ties]
        for instance, pin in loads:
            if instance in macros:
                if len(loads) != 1:
                    refuse(f"tie {unescape(ties[0])} drives {len(loads)} pins, among them a macro pin")
                base = re.sub(r"\\?\[\d+\\?\]$", "", pin)
                pins[(macros[instance], base, components[ties[0]])][instance] += 1
    return pins, Counter(macros.values())


# =============================================================================
# Output
# =============================================================================


def micron(value, units, places=2):
    return f"{value / units:,.{places}f}"


def table(caption, headers, rows, indent="   "):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule,
             indent + "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return [textwrap.fill(text, width=75, break_long_words=False, break_on_hyphens=False), ""]


def write_listing(design, run, groups, rows, straps, report, traced, ties, def_name, outline):
    units = design["units"]
    die = design["die"]
    places = 3 if any(row["x"] % 10 or row["y"] % 10 for row in rows) else 2
    out = [f".. Generated by scripts/layout_listing.py from {def_name} of run {run}",
           f".. (sha256 {design['sha256'][:16]}) and its scan chain report. Do not edit.", "",
           "=" * 41, "Lublin-CFAR layout listing", "=" * 41, "",
           ":Level: ``lublin_cfar``", f":Layout: run {run}", ""]
    if outline:
        out[-1:] = [f":Outline: {outline}", ""]

    out += heading("1 Signal pins", "=")
    out += paragraph(f"Coordinates are the centres of the pin shapes in um from the south-west corner of "
                     f"the die, which is {micron(die[2] - die[0], units)} x {micron(die[3] - die[1], units)} um. "
                     "The groups are those of the pin order.")
    summary = []
    for group in groups:
        members = [row for row in rows if row["group"] == group["name"]]
        if not members:
            continue
        key = "x" if group["edge"] == "north" else "y"
        steps = sorted({round(abs(after[key] - before[key])) for before, after in zip(members, members[1:])})
        pitch = ", ".join(micron(step, units) for step in steps) if steps else "--"
        first, last = members[0], members[-1]
        shape = f"{micron(first['width'], units)} x {micron(first['height'], units)}"
        summary.append([group["name"], group["edge"], first["layer"], shape, len(members),
                        f"``{first['pin']}``", f"``{last['pin']}``", pitch])
    out += paragraph("The pin groups are summarized below. Shapes are given as width x height in um.")
    out += table("Pin groups", ["Group", "Edge", "Layer", "Shape", "Pins", "First", "Last", "Pitch (um)"], summary)

    for number, (edge, order) in enumerate((("north", "west to east"), ("west", "north to south")), start=1):
        along = [row for row in rows if row["edge"] == edge]
        out += heading(f"1.{number} {edge.capitalize()} edge", "-")
        out += [f"The {edge} edge holds the pins below, {order}.", ""]
        body = [[index, f"``{row['pin']}``", row["group"], row["direction"].lower(),
                 micron(row["x"], units, places), micron(row["y"], units, places)]
                for index, row in enumerate(along, start=1)]
        out += table(f"{edge.capitalize()} edge, {order}", ["No.", "Pin", "Group", "Direction", "x (um)", "y (um)"],
                     body)

    out += heading("2 Supply pins", "=")
    spans = []
    for net in SUPPLY_NETS:
        boxes = straps.get(net, [])
        if boxes:
            widths = sorted({box[3] - box[1] for box in boxes})
            low = min(box[2] for box in boxes)
            high = max(box[4] for box in boxes)
            spans.append(f"{net} has {len(boxes)} vertical {SUPPLY_LAYER} straps "
                         f"{' or '.join(micron(width, units) for width in widths)} um wide, "
                         f"from y = {micron(low, units)} to {micron(high, units)} um.")
    out += paragraph(" ".join(spans))
    out += ["The strap centres are listed below from west to east.", ""]
    count = max((len(boxes) for boxes in straps.values()), default=0)
    body = []
    for index in range(count):
        cells = [index + 1]
        for net in SUPPLY_NETS:
            boxes = straps.get(net, [])
            cells.append(micron((boxes[index][1] + boxes[index][3]) / 2, units) if index < len(boxes) else "--")
        body.append(cells)
    out += table("Supply straps, x of the centre", ["No."] + [f"{net} (um)" for net in SUPPLY_NETS], body)

    out += heading("3 Scan chains", "=")
    out += paragraph("Each chain was traced through the routed DEF from its scan input to its scan output, "
                     "through buffers and inverters, and its length equals that of the stitch report. No "
                     "chain output is inverted. The first register is the one next to the scan input.")
    body = []
    for chain, entry in sorted(report.items()):
        members = traced.get(chain, [])
        first = f"``{unescape(members[0])}``" if members else "--"
        last = f"``{unescape(members[-1])}``" if members else "--"
        body.append([chain, entry["clock"], f"``{entry['scan_in']}``", f"``{entry['scan_out']}``",
                     f"{entry['length']:,}", f"{entry['wire_mm']:.2f}", first, last])
    out += table("Scan chains", ["Chain", "Clock", "Input", "Output", "Length", "Wire (mm)",
                                 "First register", "Last register"], body)

    out += heading("4 Tied macro pins", "=")
    pins, instances = ties
    masters = " and ".join(f"{count} ``{master}``" for master, count in sorted(instances.items()))
    out += paragraph(f"The block holds {masters}. Every macro input that the RTL holds constant is "
                     "driven by a tie cell of its own. The tied pins are counted below by macro and pin group.")
    body = []
    for (master, pin, tie), per_instance in sorted(pins.items()):
        low, high = min(per_instance.values()), max(per_instance.values())
        each = f"{low}" if low == high else f"{low} to {high}"
        body.append([f"``{master}``", f"``{pin}``", tie, len(per_instance), each,
                     f"{sum(per_instance.values()):,}"])
    total = sum(sum(counter.values()) for counter in pins.values())
    out += table("Tied macro pins", ["Macro", "Pins", "Tie cell", "Macros", "Pins a macro", "Total"], body)
    out += [f"The tie cells drive {total:,} macro pins in all.", ""]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that made the layout, for the header")
    parser.add_argument("--outline", help="outline other than the release one, for the header")
    parser.add_argument("def_file")
    parser.add_argument("pin_order")
    parser.add_argument("scan_report")
    args = parser.parse_args()

    groups = read_pin_order(args.pin_order)
    design = read_def(args.def_file)
    report = read_scan_report(args.scan_report)
    listing = []
    rows = []
    straps = {}
    traced = {}
    if design["units"] and design["die"]:
        rows = signal_pins(design, groups)
        check_order(rows)
        straps = supply_straps(design)
        traced = trace_chains(design, report)
        ties = macro_ties(design)
        listing = write_listing(design, args.run, groups, rows, straps, report, traced, ties,
                                args.def_file.split("/")[-1], args.outline)

    if problems:
        for problem in problems:
            print(f"layout_listing: {problem}", file=sys.stderr)
        print(f"layout_listing: refused, {len(problems)} problem{'s' if len(problems) > 1 else ''}", file=sys.stderr)
        return 1
    print("\n".join(listing).rstrip())
    print(f"layout_listing: {len(rows)} signal pins, {sum(len(b) for b in straps.values())} supply straps, "
          f"{len(traced)} chains, {sum(len(m) for m in traced.values()):,} scan flip-flops", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
