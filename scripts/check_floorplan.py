#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Floorplan and scan targets on the placed design
# =============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

# Targets
# The outline and its utilization come from the targets file of the outline
# being checked, the rest hold for every outline.
ASPECT_TARGET = 1.0 / 1.2        # height over width
ASPECT_TOLERANCE = 0.01          # relative
OUTLINE_TOLERANCE = 0.001        # um
LEAST_CHANNEL = 80.0             # um between macros whose pins face
KEEP_OUT = 5.0                   # um from a free macro edge to any cell
CORE_CHAINS = 8
CHAIN_SPREAD = 2                 # most registers between core chains
READ_PIN = "A_DOUT*"
BUFFER_MASTERS = "sg13g2_buf_*"
PIN_CENTRES = {}

ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

NORTH_PORTS = ["pix_*", "rec_*", "clk", "rst_n"]
WEST_PORTS = ["ring_*", "scan_*", "test_mode"]

LINE_STORE = "*line_store*"
COLUMN_SUMS = "*column_sums*"
GUARD = "*guard*"
COLUMN_DELAY_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SCAN_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
FIRST_STAGE = "*.first_stage*"

# Column slots from south to north: (name, orientation)
WEST_COLUMN = [("line store 0", "N"), ("line store 1", "FS"), ("line store 2", "N"),
               ("line store 3", "FS"), ("line store 4", "N")]
EAST_COLUMN = [("line store 5", "N"), ("line store 6", "FS"), ("column delay", "N"),
               ("column sums window", "FS"), ("column sums guard", "N")]

# =============================================================================
# Readers
# =============================================================================


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "RECT" and pin and (macro, pin) not in PIN_CENTRES:
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                PIN_CENTRES[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
        self.die = [v / self.units for v in die]

        self.rows = []
        self.site_steps = set()
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
            self.site_steps.add(step / self.units)

        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[unescape(words[1])] = (words[2], location)

        self.pins = {}
        self.pin_layers = set()
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            layers = re.findall(r"\+ LAYER (\S+)", item)
            self.pin_layers.update(layers)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            direction = re.search(r"\+ DIRECTION (\S+)", item)
            special = "+ SPECIAL" in item
            location = None
            if place:
                location = (int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            self.pins[name] = (location, direction.group(1) if direction else None, special, layers)

        self.placement_blockages = []
        self.routing_blockages = defaultdict(list)
        for item in statements(text, "BLOCKAGES"):
            box = [int(v) / self.units for v in re.findall(r"-?\d+", item.split("RECT", 1)[1])[:4]]
            layer = re.search(r"- LAYER (\S+)", item)
            if layer:
                self.routing_blockages[layer.group(1)].append(box)
            elif item.startswith("- PLACEMENT"):
                self.placement_blockages.append(box)

        self.special_layers = set(re.findall(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(\S+)\s+\d+",
                                             "\n".join(statements(text, "SPECIALNETS"))))

        self.nets = {}
        self.net_layers = set()
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            body = item.split("+", 1)[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
            self.net_layers.update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER|NOSHIELD)\s+(\S+)", item))

# =============================================================================
# Checks
# =============================================================================


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print("%s  %-22s %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def box_of(name, design, sizes):
    master, (x, y, orient) = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def core_of(design):
    heights = sorted({r[1] for r in design.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    return [min(r[0] for r in design.rows), heights[0],
            max(r[2] for r in design.rows), heights[-1] + row_height]


def find_macros(design, sizes, report):
    slots = {}
    line_store = []
    for name, (master, location) in design.components.items():
        if master not in sizes or not master.startswith("RM_IHPSG13"):
            continue
        if master == COLUMN_DELAY_MASTER:
            slots["column delay"] = name
        elif fnmatch.fnmatch(name, LINE_STORE):
            bank = int(re.search(r"line_store[^0-9]*([0-9]+)", name).group(1))
            line_store.append((bank, name))
        elif fnmatch.fnmatch(name, COLUMN_SUMS):
            slots["column sums guard" if fnmatch.fnmatch(name, GUARD) else "column sums window"] = name
    for bank, name in sorted(line_store):
        slots["line store %d" % bank] = name
    expected = [slot for slot, _ in WEST_COLUMN + EAST_COLUMN]
    report.check("macros found", sorted(slots) == sorted(expected),
                 "%d of %d macros named as planned" % (len(slots), len(expected)))
    return slots


def netlist_area(path, sizes):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
    return area


def check_outline(floorplan, netlist, sizes, targets, report):
    # Die and row extent of the outline
    die = targets["die"]
    core = targets["core"]
    for name, fixed, actual in (("die", die, floorplan.die), ("core", core, core_of(floorplan))):
        report.check(name, all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(fixed, actual)),
                     "%s um, fixed %s um" % (" ".join("%.2f" % v for v in actual),
                                             " ".join("%.2f" % v for v in fixed)))

    die_area = (floorplan.die[2] - floorplan.die[0]) * (floorplan.die[3] - floorplan.die[1])
    report.check("die area", die_area <= targets["die_area_max"],
                 "%.0f um2, at most %.0f um2" % (die_area, targets["die_area_max"]))

    # Whole sites and rows
    site_width = min(step for step in floorplan.site_steps) if floorplan.site_steps else 0.0
    heights = sorted({r[1] for r in floorplan.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    actual = core_of(floorplan)
    sites = (actual[2] - actual[0]) / site_width if site_width else 0.0
    rows = (actual[3] - actual[1]) / row_height
    report.check("sites and rows",
                 site_width > 0 and abs(sites - round(sites)) < 1e-6 and abs(rows - round(rows)) < 1e-6,
                 "%.3f sites of %.2f um, %.3f rows of %.2f um" % (sites, site_width, rows, row_height))

    # Synthesized cells and macros over the core. The floorplan step adds a
    # tie cell for each tied pin, which the target does not count.
    core_area = (actual[2] - actual[0]) * (actual[3] - actual[1])
    utilization = 100.0 * netlist_area(netlist, sizes) / core_area
    floorplan_area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    least, most = targets["utilization_least"], targets["utilization_most"]
    report.check("utilization", least <= utilization <= most,
                 "%.2f%% synthesized (%.2f%% after the floorplan step), %.1f%% to %.1f%%, outline sized for %.1f%%"
                 % (utilization, 100.0 * floorplan_area / core_area, least, most, targets["utilization_start"]))

    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check("aspect", abs(aspect / ASPECT_TARGET - 1.0) <= ASPECT_TOLERANCE,
                 "height/width %.4f, target %.4f (core %.2f x %.2f um)"
                 % (aspect, ASPECT_TARGET, core[2] - core[0], core[3] - core[1]))


def check_macros(placed, sizes, report):
    core = core_of(placed)
    slots = find_macros(placed, sizes, report)
    if len(slots) != len(WEST_COLUMN) + len(EAST_COLUMN):
        return slots

    for column, plan, edge in (("west", WEST_COLUMN, 0), ("east", EAST_COLUMN, 2)):
        boxes = [box_of(slots[slot], placed, sizes) for slot, _ in plan]
        flush = all(abs(box[edge] - core[edge]) < 0.01 for box in boxes)
        report.check("%s column flush" % column, flush,
                     "edges at %s, core edge %.2f" % (sorted(set(round(b[edge], 2) for b in boxes)), core[edge]))

        order = [slot for slot, _ in sorted(zip([s for s, _ in plan], boxes), key=lambda p: p[1][1])]
        report.check("%s column order" % column, order == [s for s, _ in plan], ", ".join(order))

        orients = [placed.components[slots[slot]][1][2] for slot, _ in plan]
        expected = [orient for _, orient in plan]
        report.check("%s orientations" % column, orients == expected,
                     " ".join(orients) + ("" if orients == expected else " (plan %s)" % " ".join(expected)))

        # Channels where an MX macro faces the R0 macro above it
        channels = []
        for below, above, orient_below, orient_above in zip(boxes, boxes[1:], orients, orients[1:]):
            if orient_below == "FS" and orient_above == "N":
                channels.append(above[1] - below[3])
        report.check("%s channels" % column, all(c >= LEAST_CHANNEL for c in channels) and len(channels) == 2,
                     ", ".join("%.2f um" % c for c in channels))

        top_faces_south = orients[-1] == "N"
        bottom_faces_south = orients[0] == "N"
        report.check("%s pin faces" % column, top_faces_south and bottom_faces_south,
                     "top macro faces %s, bottom macro faces %s"
                     % ("south" if top_faces_south else "north", "south" if bottom_faces_south else "north"))
    return slots


def check_column_sums(placed, sizes, slots, report):
    window = box_of(slots["column sums window"], placed, sizes)
    guard = box_of(slots["column sums guard"], placed, sizes)
    registers = [location for name, (master, location) in placed.components.items()
                 if fnmatch.fnmatch(name, COLUMN_SUMS) and master in SCAN_MASTERS]
    inside = [l for l in registers if window[3] <= l[1] <= guard[1] and l[0] >= window[0]]
    report.check("column-sum channel", registers and len(inside) == len(registers),
                 "%d of %d column-sum registers between their macros" % (len(inside), len(registers)))


def check_keep_outs(placed, sizes, slots, report):
    core = core_of(placed)
    macros = [box_of(name, placed, sizes) for name in slots.values()]
    intruders = []
    for name, (master, location) in placed.components.items():
        if location is None or master.startswith("RM_IHPSG13"):
            continue
        width, height = sizes[master]
        x, y = location[0], location[1]
        for box in macros:
            left = box[0] - (0 if box[0] <= core[0] + 0.01 else KEEP_OUT)
            right = box[2] + (0 if box[2] >= core[2] - 0.01 else KEEP_OUT)
            if x < right - 0.001 and x + width > left + 0.001 and \
               y < box[3] + KEEP_OUT - 0.001 and y + height > box[1] - KEEP_OUT + 0.001:
                intruders.append(name)
                break
    report.check("macro keep-outs", not intruders,
                 "%d cells within %.1f um of a macro%s" % (len(intruders), KEEP_OUT,
                                                          ", such as " + intruders[0] if intruders else ""))

    uncovered = []
    for name in slots.values():
        box = box_of(name, placed, sizes)
        for layer in ("Metal2", "Metal4"):
            covered = any(b[0] <= box[0] + 0.01 and b[2] >= box[2] - 0.01 and
                          (b[3] - b[1]) >= (box[3] - box[1]) - 1.01 and b[1] >= box[1] - 0.01 and
                          b[3] <= box[3] + 0.01 for b in placed.routing_blockages[layer])
            if not covered:
                uncovered.append("%s on %s" % (name, layer))
    report.check("routing keep-outs", not uncovered,
                 "Metal2 and Metal4 closed over every macro" if not uncovered else ", ".join(uncovered[:3]))


def check_read_registers(placed, sizes, slots, directions, targets, report):
    # Each macro output is followed through repair buffers to its registers,
    # and the register furthest from its pin counts, along x and y.
    net_of = {}
    for net, terms in placed.nets.items():
        for term in terms:
            net_of[term] = net
    worst = {}
    for slot, name in slots.items():
        master, (x, y, orient) = placed.components[name]
        width, height = sizes[master]
        for pin in sorted(p for p in directions[master] if fnmatch.fnmatch(p, READ_PIN)):
            net = net_of.get((name, pin))
            if net is None:
                continue
            pin_x, pin_y = PIN_CENTRES[(master, pin)]
            if orient == "FS":
                pin_y = height - pin_y
            pin_x, pin_y = x + pin_x, y + pin_y
            nets = [net]
            while nets:
                for component, term in placed.nets[nets.pop()]:
                    if component in ("PIN", name):
                        continue
                    load_master, location = placed.components[component]
                    if directions[load_master].get(term) != "INPUT":
                        continue
                    if fnmatch.fnmatch(load_master, BUFFER_MASTERS):
                        nets += [net_of[(component, out)] for out, way in directions[load_master].items()
                                 if way == "OUTPUT" and (component, out) in net_of]
                        continue
                    if load_master not in SCAN_MASTERS:
                        continue
                    load_width, load_height = sizes[load_master]
                    distance = abs(location[0] + load_width / 2 - pin_x) + abs(location[1] + load_height / 2 - pin_y)
                    if distance > worst.get(slot, (-1.0, ""))[0]:
                        worst[slot] = (distance, component)

    missing = sorted(set(slots) - set(worst))
    furthest = max(worst.items(), key=lambda item: item[1][0]) if worst else None
    detail = ", ".join("%s %.0f" % (slot.replace("line store ", "ls"), worst[slot][0]) for slot in sorted(worst))
    reach = targets.get("read_register_reach")
    if missing:
        report.check("read registers", False, "no read-data register found for " + ", ".join(missing))
    elif reach is None:
        print("NOTE  %-22s %s um (no target for this outline), furthest %s" % ("read registers", detail, furthest[1][1]))
    else:
        report.check("read registers", furthest[1][0] <= reach,
                     "%s um, at most %.0f um, furthest %s" % (detail, reach, furthest[1][1]))


def check_pins(placed, pin_order, report):
    die = placed.die
    sides = {}
    for name, (location, _, special, _) in placed.pins.items():
        if special or location is None:
            continue
        x, y = location
        if abs(y - die[3]) < 2.0:
            sides[name] = "north"
        elif abs(x - die[0]) < 2.0:
            sides[name] = "west"
        elif abs(y - die[1]) < 2.0:
            sides[name] = "south"
        else:
            sides[name] = "east"

    wrong = []
    for name, side in sides.items():
        if any(fnmatch.fnmatch(name, p) for p in NORTH_PORTS):
            expected = "north"
        elif any(fnmatch.fnmatch(name, p) for p in WEST_PORTS):
            expected = "west"
        else:
            expected = None
        if side != expected:
            wrong.append("%s on %s" % (name, side))
    report.check("pin sides", not wrong and sides,
                 "%d pins on their edges" % len(sides) if not wrong else ", ".join(wrong[:4]))

    middle = (die[0] + die[2]) / 2
    halves = []
    for name, side in sides.items():
        x = placed.pins[name][0][0]
        if name.startswith("pix_") and x >= middle:
            halves.append(name)
        if name.startswith("rec_") and x <= middle:
            halves.append(name)
        if name in ("clk", "rst_n") and abs(x - middle) > 0.05 * (die[2] - die[0]):
            halves.append(name)
    report.check("pin halves", not halves,
                 "pix_ west, rec_ east, clk and rst_n in the middle" if not halves else ", ".join(halves[:4]))

    # Written order along each edge: north west to east, west north to south
    order = {"north": [], "west": []}
    edge = None
    for line in open(pin_order):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 2:
            edge = words[0]
        else:
            order[edge].append(words[0])
    unordered = []
    for edge, names in order.items():
        key = (lambda n: placed.pins[n][0][0]) if edge == "north" else (lambda n: -placed.pins[n][0][1])
        positions = [key(n) for n in names if n in placed.pins]
        if positions != sorted(positions) or len(positions) != len(names):
            unordered.append(edge)
    report.check("pin order", not unordered,
                 "north and west edges follow the pin order" if not unordered
                 else "%s edge out of order" % " and ".join(unordered))


def check_layers(placed, config, report):
    # Signals may start above Metal1, which the cell pins reach anyway, but
    # end on TopMetal1, since TopMetal2 belongs to the chip grid.
    settings = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    report.check("routing settings",
                 settings[0] in ("Metal1", "Metal2") and settings[1] == "TopMetal1",
                 "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s" % settings)
    used = (placed.pin_layers | placed.net_layers) - set(ALLOWED_LAYERS)
    report.check("signal layers", not used,
                 "pins and wires on Metal1 to TopMetal1" if not used else "also on " + ", ".join(sorted(used)))
    report.check("TopMetal2 free", "TopMetal2" not in placed.special_layers | placed.pin_layers,
                 "supply layers " + ", ".join(sorted(placed.special_layers)))


def check_chains(placed, directions, report):
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, terms in placed.nets.items():
        for component, pin in terms:
            if component == "PIN":
                pin_net[pin] = net
                if placed.pins.get(pin, (None, None))[1] == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = placed.components[component][0]
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, terms in placed.nets.items():
        for term in terms:
            net_of[term] = net

    def clock_root(component):
        pin = "CLK"
        for _ in range(64):
            source = driver.get(net_of.get((component, pin)))
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            master = placed.components[component][0]
            inputs = [p for p, d in directions[master].items() if d == "INPUT"]
            if "CLK" in inputs:
                pin = "CLK"
            elif len(inputs) == 1:
                pin = inputs[0]
            else:
                return None
        return None

    registers = {name for name, (master, _) in placed.components.items() if master in SCAN_MASTERS}

    # Scan inputs and ports reached from a net, through repair buffers
    def reached(net):
        inputs = []
        ports = []
        pending = [net]
        while pending:
            net = pending.pop()
            ports += [p for c, p in placed.nets.get(net, []) if c == "PIN" and p != ""]
            for component, pin in loads[net]:
                if placed.components[component][0].startswith("sg13g2_buf_"):
                    pending.append(net_of.get((component, "X")))
                elif pin == "SCD":
                    inputs.append(component)
        return inputs, ports

    seen = set()
    lengths = {}
    problems = []
    for chain in range(CORE_CHAINS + 1):
        members = []
        following, ports = reached(pin_net.get("scan_in[%d]" % chain))
        while len(following) == 1:
            register = following[0]
            if register in seen:
                problems.append("chain %d meets %s twice" % (chain, register))
                break
            seen.add(register)
            members.append(register)
            following, ports = reached(net_of.get((register, "Q")))
        if len(following) > 1:
            problems.append("chain %d forks after %s" % (chain, members[-1] if members else "its input"))
        ends = [p for p in ports if p.startswith("scan_out")]
        if ends != ["scan_out[%d]" % chain]:
            problems.append("chain %d ends on %s" % (chain, " ".join(ends) or "no scan output"))
        if members and fnmatch.fnmatch(members[-1], FIRST_STAGE):
            problems.append("chain %d ends on synchronizer stage %s" % (chain, members[-1]))
        clocks = {clock_root(r) for r in members}
        expected = "ring_clk" if chain == CORE_CHAINS else "clk"
        if clocks != {expected}:
            problems.append("chain %d clocked by %s" % (chain, ", ".join(sorted(str(c) for c in clocks))))
        lengths[chain] = len(members)

    missing = registers - seen
    if missing:
        problems.append("%d registers on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    core_lengths = [lengths[c] for c in range(CORE_CHAINS)]
    if max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        problems.append("core chains of %d to %d registers" % (min(core_lengths), max(core_lengths)))

    # A first stage may feed its own second stage only
    for name in registers:
        if fnmatch.fnmatch(name, FIRST_STAGE):
            fanout = {c for c, p in loads[net_of.get((name, "Q"))]}
            if len(fanout) != 1:
                problems.append("synchronizer stage %s reaches %d cells" % (name, len(fanout)))

    report.check("scan chains", not problems,
                 "lengths " + " ".join("%d:%d" % item for item in sorted(lengths.items()))
                 if not problems else "; ".join(problems[:4]))


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--targets", required=True, help="floorplan targets of every outline")
    parser.add_argument("--outline", required=True, help="outline whose targets apply")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the flow read")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF written after detailed placement")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    with open(arguments.targets, "rb") as stream:
        outlines = tomllib.load(stream)
    if arguments.outline not in outlines:
        print("FAIL  targets               no outline %s in %s" % (arguments.outline, arguments.targets))
        return 1
    targets = outlines[arguments.outline]
    sizes, directions = read_lefs(arguments.lef)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)

    report = Report()
    check_outline(floorplan, arguments.netlist, sizes, targets, report)
    slots = check_macros(placed, sizes, report)
    if len(slots) == len(WEST_COLUMN) + len(EAST_COLUMN):
        check_keep_outs(placed, sizes, slots, report)
        check_column_sums(placed, sizes, slots, report)
        check_read_registers(placed, sizes, slots, directions, targets, report)
    check_pins(placed, arguments.pin_order, report)
    check_layers(placed, config, report)
    check_chains(placed, directions, report)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
