#!/usr/bin/env python3
# =============================================================================
# check_handoff.py  Read-back of the hand-off views
# =============================================================================
"""Reads every hand-off view back as the chip would and compares it."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

TOP = "lublin_cfar"

# Cell corners: standard cells, then macros
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"
FREE_GDS_LAYER = 134
SUPPLY_LAYER = "TopMetal1"
STRAP_WIDTH = 4.0                # um, specification, section 6
STRAP_PITCH = 75.6               # um between straps of one net
PHYSICAL_CLASSES = {"CORE SPACER", "CORE ANTENNACELL"}

# Margins (ns), derived in the integration notes, section 6.4
MODEL_MARGIN = 0.010             # model port slack against the block's
SIGNOFF_MARGIN = 0.005           # block on sign-off's parasitics against sign-off
SPREAD_MARGIN = 0.005            # handed parasitics inside sign-off's spread

# Setup closes at the slow corner and hold at the fast one, and only these
# are held to sign-off. At the other two the input budgets count from one
# reference register for all corners, and the layout's SPEF, handed off for
# every layout but the one die, carries the metal fill, which sign-off's
# extraction leaves out; those rows are noted.
BINDING = {("slow", "setup"), ("fast", "hold")}
GEOMETRY_TOLERANCE = 0.001       # um
SHOWN = 10                       # differing arcs listed per corner

VIEWS = ["lublin_cfar.gds", "lublin_cfar.lef", "lublin_cfar.v", "lublin_cfar_pg.v",
         "lublin_cfar.spef", "lublin_cfar_func.sdc", "lublin_cfar_shift.sdc",
         "lublin_cfar_slow.lib", "lublin_cfar_typ.lib", "lublin_cfar_fast.lib",
         "lublin_cfar_sky130.v", "pin_order.txt", "lublin_cfar_traces.txt", "lublin_cfar_scan_chains.txt"]


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def title(self, text):
        self.add()
        self.add(text)
        self.add("=" * len(text))

    def fail(self, text, shown=True):
        self.failures.append(text)
        if shown:
            self.add(f"FAIL {text}")

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.add("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


# =============================================================================
# Readers
# =============================================================================


def die_area(targets, outline):
    with open(targets, "rb") as stream:
        x0, y0, x1, y1 = tomllib.load(stream)[outline]["die"]
    return x1 - x0, y1 - y0


def module_ports(path):
    """Ports of the first module: name to direction and width."""
    text = open(path, errors="replace").read(1000000)
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for line in body.splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
        elif line.strip() and ports:
            break
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            bits.update({f"{name}[{index}]": direction for index in range(width)})
    return bits


def instances(path):
    """Instance name to master, and the instances that join both supplies."""
    text = open(path, errors="replace").read()
    masters = {}
    supplied = set()
    for match in re.finditer(r"^ (\w+) +(\\\S+|\S+) +\((.*?)\);", text, re.M | re.S):
        name = match.group(2).lstrip("\\")
        masters[name] = match.group(1)
        if re.search(r"\(VDD\)", match.group(3)) and re.search(r"\(VSS\)", match.group(3)):
            supplied.add(name)
    return masters, supplied


def lef_classes(path):
    classes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["CLASS"] and macro:
            classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return classes


def pin_order(path):
    """Edge to list of pins, in the file's order."""
    edges = {}
    edge = None
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("north", "south", "east", "west") and len(words) == 2:
            edge = words[0]
            edges.setdefault(edge, [])
        else:
            edges[edge].append(words[0])
    return edges


def liberty_pins(path):
    text = open(path, errors="replace").read()
    widths = {}
    for name, width in re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text, re.S):
        widths[name] = int(width)
    pins = set(re.findall(r'\bpin\("?([^")]+)"?\)', text))
    for bus, kind in re.findall(r'\bbus\("?(\w+)"?\) \{\s*bus_type : "?(\w+)"?;', text):
        pins.update(f"{bus}[{index}]" for index in range(widths.get(kind, 0)))
        pins.discard(bus)
    return pins


def spef_capacitance(path):
    """Total capacitance (pF) and net count of a SPEF."""
    unit = 1.0
    total = 0.0
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return total * unit, nets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table_file(path):
    rows = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words and words[0]:
            rows[words[0]] = words[1:]
    return rows


def spef_unknown(log):
    """Instances and nets of the SPEF that the netlist lacks, from a session log."""
    found = set()
    for line in open(log, errors="replace"):
        match = re.search(r"(?:instance (\S+?):\S+|net (\S+)) not found", line)
        if match and ".spef line" in line:
            found.add(match.group(1) or match.group(2))
    return found


def latency_free_ports(sdc):
    """Ports bounded by set_max_delay -ignore_clock_latency."""
    if not Path(sdc).is_file():
        return set()
    text = open(sdc).read().replace("\\\n", " ")
    found = set()
    for command in re.findall(r"^set_max_delay\b.*$", text, re.M):
        if "-ignore_clock_latency" in command:
            found.update(re.findall(r"-from \[get_ports \{([^}]+)\}\]", command))
    return found


# =============================================================================
# Sessions
# =============================================================================


class Sessions:
    def __init__(self, work, threads, jobs):
        self.work = work
        self.threads = threads
        self.jobs = jobs
        self.queue = []

    def add(self, name, tool, script, environment):
        self.queue.append((name, tool, script, environment))

    def run_one(self, name, tool, script, environment):
        log = self.work / f"{name}.log"
        command = [tool, "-no_splash", "-threads", str(self.threads), "-exit", str(script)]
        if tool == "openroad":
            command.insert(1, "-no_init")
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        env={**os.environ, **environment}, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            return name, f"did not run: {error}"
        text = log.read_text(errors="replace")
        if status != 0 or re.search(r"^Error", text, re.M):
            return name, f"exit status {status}, see {log}"
        return name, None

    def run(self):
        problems = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for name, problem in pool.map(lambda item: self.run_one(*item), self.queue):
                problems[name] = problem
        self.queue = []
        return problems


# =============================================================================
# Checks
# =============================================================================


def check_files(report, handoff):
    report.title("1 Views")
    rows = []
    for name in VIEWS:
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            report.fail(f"{name} is missing or empty")
            continue
        rows.append([name, f"{path.stat().st_size:,}"])
    report.table(["View", "Bytes"], rows)


def check_gds(report, handoff, die, macros, signal_ports):
    report.title("3 GDS")
    path = handoff / "lublin_cfar.gds"
    if not path.is_file():
        report.fail("no GDS to read")
        return
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(str(path))
    except Exception as error:
        report.fail(f"GDS unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        report.fail(f"top cells {tops}, expected [{TOP}]")
        return
    top = layout.cell(TOP)
    box = top.dbbox()
    report.add(f"Top cell {TOP}, bounding box {box.width():.3f} x {box.height():.3f} um")
    if abs(box.width() - die[0]) > GEOMETRY_TOLERANCE or abs(box.height() - die[1]) > GEOMETRY_TOLERANCE:
        report.fail(f"GDS box {box.width():.3f} x {box.height():.3f} um against the die {die[0]:.3f} x {die[1]:.3f} um")
    free = 0
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == FREE_GDS_LAYER:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                free += 1
                shapes.next()
        for text in top.shapes(index).each(kdb.Shapes.STexts):
            labels.add(text.text_string)
    report.add(f"Shapes on {FREE_LAYER}: {free}")
    if free:
        report.fail(f"{free} shapes on {FREE_LAYER}")
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None or cell.is_empty() or cell.dbbox().empty():
            report.fail(f"macro {macro} has no layout in the GDS")
    report.add(f"Macro cells with layout: {', '.join(macros)}")
    expected = set(signal_ports) | {"VDD", "VSS"}
    missing = sorted(expected - labels)
    report.add(f"Port labels: {len(labels & expected)} of {len(expected)}")
    if missing:
        report.fail(f"ports without a label in the GDS: {', '.join(missing[:10])}")


def check_lef(report, lef_result, die, order, signal_ports):
    report.title("4 LEF abstract")
    rows = {}
    pins = {}
    shapes = {}
    obstructions = {}
    for line in open(lef_result):
        words = line.rstrip("\n").split("\t")
        if words[0] == "macro":
            rows["macro"] = words
        elif words[0] == "pin":
            pins[words[1]] = (words[2], words[3])
        elif words[0] == "shape":
            shapes.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
        elif words[0] == "obstruction":
            obstructions.setdefault(words[2], []).append(tuple(map(float, words[3:7])))
    if "macro" not in rows:
        report.fail("no macro in the LEF")
        return
    width, height = float(rows["macro"][3]), float(rows["macro"][4])
    report.add(f"Macro {rows['macro'][1]}, class {rows['macro'][2]}, size {width:.3f} x {height:.3f} um "
               f"(die {die[0]:.3f} x {die[1]:.3f} um)")
    if abs(width - die[0]) > GEOMETRY_TOLERANCE or abs(height - die[1]) > GEOMETRY_TOLERANCE:
        report.fail("LEF size differs from the die")

    # Pins against the netlist
    signal = {name: kind for name, kind in pins.items() if kind[0] not in ("POWER", "GROUND")}
    supplies = {name: kind for name, kind in pins.items() if kind[0] in ("POWER", "GROUND")}
    direction_word = {"input": "INPUT", "output": "OUTPUT"}
    for name, direction in signal_ports.items():
        if name not in signal:
            report.fail(f"port {name} has no LEF pin")
        elif signal[name][1] != direction_word.get(direction, direction.upper()):
            report.fail(f"pin {name} is {signal[name][1]} in the LEF, {direction} in the netlist")
    for name in sorted(set(signal) - set(signal_ports)):
        report.fail(f"LEF pin {name} is no port of the netlist")
    if sorted(supplies) != ["VDD", "VSS"]:
        report.fail(f"supply pins {sorted(supplies)}, expected VDD and VSS")

    # Edges and order
    edge_of = {pin: edge for edge, names in order.items() for pin in names}
    listed = set(edge_of)
    if listed != set(signal_ports):
        report.fail(f"pin order lists {len(listed)} pins, the netlist has {len(signal_ports)} "
                    f"(unlisted: {', '.join(sorted(set(signal_ports) - listed)[:5])})")
    centres = {}
    counts = {"north": 0, "west": 0, "south": 0, "east": 0}
    for name in signal:
        boxes = shapes.get(name, [])
        if not boxes:
            report.fail(f"pin {name} has no shape")
            continue
        touched = set()
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in ROUTING_LAYERS:
                report.fail(f"pin {name} has a shape on {layer}")
            if abs(y1 - height) <= GEOMETRY_TOLERANCE:
                touched.add("north")
            if abs(y0) <= GEOMETRY_TOLERANCE:
                touched.add("south")
            if abs(x0) <= GEOMETRY_TOLERANCE:
                touched.add("west")
            if abs(x1 - width) <= GEOMETRY_TOLERANCE:
                touched.add("east")
            if not touched:
                report.fail(f"pin {name} does not reach an edge")
        for edge in touched:
            counts[edge] += 1
        expected = edge_of.get(name)
        if touched != {expected}:
            report.fail(f"pin {name} on edge {'/'.join(sorted(touched)) or 'none'}, pin order says {expected}")
        x0, y0, x1, y1 = boxes[0][1:]
        centres[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    for edge, names in order.items():
        placed = [name for name in names if name in centres]
        key = {"north": lambda name: centres[name][0], "south": lambda name: centres[name][0],
               "west": lambda name: -centres[name][1], "east": lambda name: -centres[name][1]}[edge]
        if sorted(placed, key=key) != placed:
            first = next(index for index, (a, b) in enumerate(zip(sorted(placed, key=key), placed)) if a != b)
            report.fail(f"{edge} pins out of order from {placed[first]}")
    report.add(f"Signal pins by edge: north {counts['north']}, west {counts['west']}, "
               f"south {counts['south']}, east {counts['east']}")

    # Supply straps
    for name in supplies:
        boxes = shapes.get(name, [])
        layers = {box[0] for box in boxes}
        lefts = sorted(box[1] for box in boxes)
        widths = {round(box[3] - box[1], 3) for box in boxes}
        pitches = {round(b - a, 3) for a, b in zip(lefts, lefts[1:])}
        report.add(f"Supply {name}: {len(boxes)} straps on {', '.join(sorted(layers))}, "
                   f"width {', '.join(f'{value:g}' for value in sorted(widths))} um, "
                   f"pitch {', '.join(f'{value:g}' for value in sorted(pitches))} um")
        if layers != {SUPPLY_LAYER} or widths != {STRAP_WIDTH} or pitches - {STRAP_PITCH}:
            report.fail(f"supply {name} straps are not {STRAP_WIDTH:g} um on {SUPPLY_LAYER} every {STRAP_PITCH:g} um")

    # Obstructions
    report.add(f"Obstructions on {', '.join(layer for layer in ROUTING_LAYERS if layer in obstructions)}")
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            report.fail(f"no obstruction on {layer}")
    for layer in sorted(set(obstructions) - set(ROUTING_LAYERS)):
        report.fail(f"obstruction on {layer}")
    used = {box[0] for boxes in shapes.values() for box in boxes} | set(obstructions)
    if FREE_LAYER in used:
        report.fail(f"the LEF has shapes on {FREE_LAYER}")
    else:
        report.add(f"Nothing on {FREE_LAYER}")


def check_netlists(report, handoff, stdcell_lef):
    report.title("2 Netlists")
    plain = module_ports(handoff / "lublin_cfar.v")
    supplied_ports = module_ports(handoff / "lublin_cfar_pg.v")
    reference = module_ports(handoff / "lublin_cfar_sky130.v")
    expected = dict(plain, VDD=("inout", 1), VSS=("inout", 1))
    if supplied_ports != expected:
        report.fail("ports of the netlist with supply pins differ from the netlist's and VDD, VSS")
    if reference != plain:
        differing = sorted(set(reference.items()) ^ set(plain.items()))
        report.fail(f"sky130 reference ports differ: {differing[:5]}")
    cells, _ = instances(handoff / "lublin_cfar.v")
    powered, supplied = instances(handoff / "lublin_cfar_pg.v")
    classes = lef_classes(stdcell_lef)
    missing = [name for name in cells if powered.get(name) != cells[name]]
    extra = {}
    for name, master in powered.items():
        if name not in cells:
            extra[master] = extra.get(master, 0) + 1
    unpowered = sorted(set(powered) - supplied)
    report.add(f"Netlist: {len(plain)} ports ({len(port_bits(plain))} bits), {len(cells):,} instances")
    report.add(f"Netlist with supply pins: {len(powered):,} instances, of which "
               + ", ".join(f"{count:,} {master}" for master, count in sorted(extra.items())) + " added")
    report.add(f"sky130 reference: {len(reference)} ports, the same as the netlist's"
               if reference == plain else "sky130 reference: ports differ")
    if missing:
        report.fail(f"{len(missing)} instances of the netlist are missing or differ in the one with supply pins "
                    f"({', '.join(missing[:5])})")
    for master in extra:
        if classes.get(master) not in PHYSICAL_CLASSES:
            report.fail(f"the netlist with supply pins adds {master}, which is no fill or diode")
    if unpowered:
        report.fail(f"{len(unpowered)} instances without VDD and VSS ({', '.join(unpowered[:5])})")
    return plain, [name for name, master in powered.items()
                   if name not in cells and classes.get(master) == "CORE ANTENNACELL"]


def check_chains(report, handoff, cells):
    report.title("6 Scan chain order")
    chains = {}
    unknown = []
    for line in open(handoff / "lublin_cfar_scan_chains.txt"):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            report.fail(f"unread line in the chain order: {line.strip()[:60]}")
            continue
        name = words[1].replace("\\", "")
        chains.setdefault(int(words[0]), []).append(name)
        if name not in cells:
            unknown.append(name)
    registers = [name for members in chains.values() for name in members]
    report.add(f"Chain order: {len(chains)} chains, {len(registers):,} registers, "
               + ", ".join(f"{chain}:{len(members)}" for chain, members in sorted(chains.items())))
    if unknown:
        report.fail(f"{len(unknown)} registers of the chain order are not in the netlist ({', '.join(unknown[:3])})")
    if len(set(registers)) != len(registers):
        report.fail("a register stands twice in the chain order")
    if not registers:
        report.fail("the chain order is empty")


def check_traces(report, handoff):
    report.title("5 Trace report")
    path = handoff / "lublin_cfar_traces.txt"
    if not path.is_file():
        report.fail("no trace report")
        return
    text = path.read_text()
    for line in text.splitlines():
        report.add(f"  {line}")
    if "TRACES MATCH" not in text.splitlines():
        report.fail("the trace report does not say TRACES MATCH")


def check_models(report, results, liberty, ports, latency_free):
    report.title("7 Timing models against the block")
    for corner, pins in liberty.items():
        report.add(f"{corner}: {len(pins)} pins, {len(pins & ports)} of {len(ports)} ports")
        if pins != ports:
            report.fail(f"{corner} model pins differ from the ports: {', '.join(sorted(pins ^ ports)[:5])}")
    report.add(f"Margin {MODEL_MARGIN:.3f} ns on every port slack, setup and hold.")
    rows = []
    for corner, (block, model) in results.items():
        if block is None or model is None:
            report.fail(f"{corner}: no port slacks")
            continue
        worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
        compared = 0
        faults = 0
        for port in sorted(block):
            if port not in model:
                report.fail(f"{corner}: port {port} missing from the model's wrapper")
                continue
            for index, check in ((1, "setup"), (2, "hold")):
                own, modelled = block[port][index], model[port][index]
                if (own == "-") != (modelled == "-"):
                    report.fail(f"{corner}: {check} of {port} is {own} in the block, {modelled} in the model")
                    continue
                if own == "-":
                    continue
                difference = float(modelled) - float(own)
                if port in latency_free:
                    report.add(f"{corner}: {check} of {port} not compared: block {float(own):+.4f} ns, "
                               f"model {float(modelled):+.4f} ns")
                    continue
                compared += 1
                if abs(difference) > abs(worst[check][0]):
                    worst[check] = (difference, port)
                if abs(difference) > MODEL_MARGIN:
                    faults += 1
                    report.fail(f"{corner}: {check} of {port} differs by {difference:+.4f} ns", faults <= SHOWN)
        if faults > SHOWN:
            report.add(f"FAIL {corner}: {faults - SHOWN} more arcs differ by more than the margin")
        rows.append([corner, compared, f"{worst['setup'][0]:+.4f} ({worst['setup'][1]})",
                     f"{worst['hold'][0]:+.4f} ({worst['hold'][1]})"])
    report.add()
    report.table(["Corner", "Arcs compared", "Largest setup difference, ns", "Largest hold difference, ns"], rows)


def check_signoff(report, results, figures, capacitances):
    report.title("8 Netlist, SPEF and constraints against sign-off")
    handed, signoff_total = capacitances
    report.add(f"Total capacitance: handed SPEF {handed[0]:.2f} pF on {handed[1]:,} nets, sign-off "
               + ", ".join(f"{corner} {value:.2f} pF" for corner, value in signoff_total.items()))
    spread = sorted(signoff_total.values())
    if not spread[0] <= handed[0] <= spread[-1]:
        report.fail("the handed SPEF's capacitance lies outside sign-off's spread")
    rows = []
    for (mode, corner), sessions in results.items():
        for check in ("setup", "hold"):
            key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            if key not in figures:
                report.fail(f"sign-off has no {key}")
                continue
            signoff = figures[key]
            values = {name: float(table[check][0]) for name, table in sessions.items() if table}
            if len(values) != 3:
                report.fail(f"{mode} {corner} {check}: a session failed")
                continue
            low, high = sorted((values["own"], values["other"]))
            inside = low - SPREAD_MARGIN <= values["handed"] <= high + SPREAD_MARGIN
            matches = abs(values["own"] - signoff) <= SIGNOFF_MARGIN
            binding = (corner, check) in BINDING
            result = "pass" if inside and matches else ("FAIL" if binding else "noted")
            rows.append([mode, corner, check, f"{values['handed']:+.4f}", f"{signoff:+.4f}",
                         f"{values['handed'] - signoff:+.4f}", f"{low:+.4f} to {high:+.4f}",
                         f"{values['own']:+.4f}", result])
            if not binding:
                continue
            if not matches:
                report.fail(f"{mode} {corner} {check}: {values['own']:+.4f} ns on sign-off's parasitics "
                            f"against sign-off's {signoff:+.4f} ns")
            if not inside:
                report.fail(f"{mode} {corner} {check}: {values['handed']:+.4f} ns outside sign-off's "
                            f"spread {low:+.4f} to {high:+.4f} ns")
    report.add()
    report.table(["Mode", "Corner", "Check", "Handed, ns", "Sign-off, ns", "Difference", "Sign-off spread, ns",
                  "Sign-off parasitics, ns", "Result"], rows)


def check_annotation(report, results, work, diodes):
    report.title("9 Annotation")
    for (mode, corner), sessions in sorted(results.items()):
        table = sessions.get("handed")
        if not table:
            continue
        if table["unannotated_loaded"][0] != "0":
            report.fail(f"{mode} {corner}: {table['unannotated_loaded'][0]} unannotated drivers have loads")
        if (mode, corner) == ("func", "slow"):
            report.add(f"Unannotated drivers: {table['unannotated'][0]}, "
                       f"{table['unannotated_loaded'][0]} of them with a load")
            unknown = sorted(spef_unknown(work / f"slack_{mode}_{corner}_handed.log"))
            stray = [name for name in unknown if name not in diodes]
            report.add(f"SPEF objects not in the netlist: {', '.join(unknown) or 'none'}"
                       + (" (antenna diodes, which the netlist leaves out)" if unknown and not stray else ""))
            if stray:
                report.fail(f"the SPEF names objects that are no antenna diode of the layout: {', '.join(stray)}")


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--layout", required=True, help="results folder the views were made from")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the same layout")
    parser.add_argument("--targets", default="flow/floorplan_targets.toml", help="floorplan targets of every outline")
    parser.add_argument("--outline", default="release", help="outline whose die the views must have")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions side by side")
    parser.add_argument("--report", help="default: HANDOFF/check.txt")
    parser.add_argument("--func-sdc", default="lublin_cfar_func.sdc",
                        help="handed functional constraints of the grade that --signoff timed")
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    signoff = Path(arguments.signoff)
    work = handoff / "work" / ("check" + Path(arguments.func_sdc).stem.removeprefix("lublin_cfar_func"))
    sdc_files = {"func": arguments.func_sdc, "shift": "lublin_cfar_shift.sdc"}
    VIEWS[VIEWS.index("lublin_cfar_func.sdc")] = arguments.func_sdc
    work.mkdir(parents=True, exist_ok=True)
    scripts = Path(__file__).resolve().parent
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    macros = json.loads(Path(arguments.design).read_text())["macros"]
    libraries = {corner: [str(flow_home / f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{cells}.lib")]
                 + [str(pdk_root / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{memory}.lib") for macro in macros]
                 for corner, (cells, memory) in CORNERS.items()}
    tech_lef = pdk_root / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
    stdcell_lef = flow_home / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

    report = Report()
    report.add(f"Hand-off read-back of {handoff}, functional constraints {arguments.func_sdc}, against {signoff}")
    die = die_area(arguments.targets, arguments.outline)

    # Layout identity
    definition = Path(arguments.layout) / "6_final.def"
    figures = {}
    try:
        signoff_report = json.loads((signoff / "report.json").read_text())
        figures = signoff_report["figures"]
        # An ECO's sign-off also reads its start DEF, so the signed layout is
        # the one in the folder that is read back.
        layouts = {key: value for key, value in signoff_report["inputs"].items() if key.endswith("6_final.def")}
        named = [value for key, value in layouts.items()
                 if key.endswith(f"{Path(arguments.layout).name}/6_final.def")]
        signed = named[0] if len(named) == 1 else next(iter(layouts.values())) if len(layouts) == 1 else None
        if signed is None:
            raise ValueError(f"no single signed DEF among {sorted(layouts)}")
        own = sha256(definition)
        report.add(f"Layout {definition}, sha256 {own[:16]}; sign-off verdict {signoff_report['verdict']}, "
                   f"its DEF {signed[:16]}")
        if own != signed:
            report.fail("sign-off was run on another layout")
    except (OSError, KeyError, StopIteration, ValueError) as error:
        report.fail(f"no sign-off record of the layout: {error}")

    check_files(report, handoff)
    plain_ports = {}
    diodes = []
    try:
        plain_ports, diodes = check_netlists(report, handoff, stdcell_lef)
    except (OSError, ValueError) as error:
        report.fail(f"netlists unreadable: {error}")
    signal_ports = port_bits(plain_ports)
    check_gds(report, handoff, die, macros, signal_ports)

    # Sessions
    sessions = Sessions(work, arguments.threads, arguments.jobs)
    sessions.add("lef", "openroad", scripts / "handoff_lef.tcl", {
        "CHECK_TECH_LEF": str(tech_lef), "CHECK_LEF": str(handoff / "lublin_cfar.lef"),
        "CHECK_TOP": TOP, "CHECK_RESULT": str(work / "lef.tsv")})

    wrapper = work / "wrapper.v"
    wrapper.write_text(f"module {TOP}_top ({', '.join(plain_ports)});\n"
                       + "".join(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};\n"
                                 for name, (direction, width) in plain_ports.items())
                       + f"  {TOP} block ({', '.join(f'.{name}({name})' for name in plain_ports)});\nendmodule\n")
    for corner in CORNERS:
        common = {"CHECK_SDC": str(handoff / sdc_files["func"]), "CHECK_WORK": str(work)}
        sessions.add(f"ports_block_{corner}", "sta", scripts / "handoff_ports.tcl", dict(common,
            CHECK_LIBERTY=" ".join(libraries[corner]), CHECK_NETLIST=str(handoff / "lublin_cfar.v"),
            CHECK_TOP=TOP, CHECK_SIDE="block", CHECK_SPEF=str(handoff / "lublin_cfar.spef"),
            CHECK_RESULT=str(work / f"ports_block_{corner}.tsv")))
        sessions.add(f"ports_model_{corner}", "sta", scripts / "handoff_ports.tcl", dict(common,
            CHECK_LIBERTY=" ".join(libraries[corner] + [str(handoff / f"lublin_cfar_{corner}.lib")]),
            CHECK_NETLIST=str(wrapper), CHECK_TOP=f"{TOP}_top", CHECK_SIDE="model",
            CHECK_RESULT=str(work / f"ports_model_{corner}.tsv")))

    # The handed SPEF, sign-off's own at the same corner, and sign-off's at the other end of its spread
    spefs = {"slow": {"own": "slow_1p08V_125C", "other": "fast_1p32V_m40C"},
             "fast": {"own": "fast_1p32V_m40C", "other": "slow_1p08V_125C"}}
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            for kind in ("handed", "own", "other"):
                spef = (handoff / "lublin_cfar.spef" if kind == "handed"
                        else signoff / "parasitics" / f"{spefs[corner][kind]}.spef")
                sessions.add(f"slack_{mode}_{corner}_{kind}", "sta", scripts / "handoff_slack.tcl", {
                    "CHECK_LIBERTY": " ".join(libraries[corner]), "CHECK_NETLIST": str(handoff / "lublin_cfar.v"),
                    "CHECK_TOP": TOP, "CHECK_SDC": str(handoff / sdc_files[mode]),
                    "CHECK_SPEF": str(spef), "CHECK_RESULT": str(work / f"slack_{mode}_{corner}_{kind}.tsv")})
    for name in [entry[0] for entry in sessions.queue]:
        for stale in work.glob(f"{name}.tsv"):
            stale.unlink()
    problems = sessions.run()

    def result(name):
        path = work / f"{name}.tsv"
        if problems.get(name) or not path.is_file():
            report.fail(f"session {name}: {problems.get(name) or 'no result'}")
            return None
        return table_file(path)

    lef = work / "lef.tsv"
    if problems.get("lef") or not lef.is_file():
        report.title("4 LEF abstract")
        report.fail(f"LEF unreadable: {problems.get('lef') or 'no result'}")
    elif not (handoff / "pin_order.txt").is_file():
        report.title("4 LEF abstract")
        report.fail("no pin order to check the LEF against")
    else:
        check_lef(report, lef, die, pin_order(handoff / "pin_order.txt"), signal_ports)
        if (handoff / "pin_order.txt").read_text() != Path("flow/pin_order.txt").read_text():
            report.fail("the handed pin order differs from flow/pin_order.txt")

    check_traces(report, handoff)
    try:
        check_chains(report, handoff, instances(handoff / "lublin_cfar.v")[0])
    except OSError as error:
        report.fail(f"chain order unreadable: {error}")

    liberty = {}
    for corner in CORNERS:
        path = handoff / f"lublin_cfar_{corner}.lib"
        if path.is_file():
            liberty[corner] = liberty_pins(path)

    models = {}
    for corner in CORNERS:
        models[corner] = (result(f"ports_block_{corner}"), result(f"ports_model_{corner}"))
    check_models(report, models, liberty, set(signal_ports), latency_free_ports(handoff / sdc_files["func"]))

    slacks = {(mode, corner): {kind: result(f"slack_{mode}_{corner}_{kind}") for kind in ("handed", "own", "other")}
              for mode in MODES for corner in SIGNOFF_CORNERS}
    try:
        handed_capacitance = spef_capacitance(handoff / "lublin_cfar.spef")
        signoff_capacitance = {corner: figures[f"wire_capacitance_{name}_pf"] for corner, name in
                               {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}.items()}
        check_signoff(report, slacks, figures, (handed_capacitance, signoff_capacitance))
    except (OSError, KeyError, ValueError) as error:
        report.fail(f"no sign-off comparison: {error}")
    check_annotation(report, slacks, work, diodes)

    report.add()
    if report.failures:
        report.add(f"HANDOFF CHECK FAIL, {len(report.failures)} faults")
    else:
        report.add("HANDOFF CHECK PASS")
    text = "\n".join(report.lines) + "\n"
    Path(arguments.report or handoff / "check.txt").write_text(text)
    print(text, end="")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
