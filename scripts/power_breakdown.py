#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py  Power of the signed-off block by category and unit
# =============================================================================
"""Break sign-off's power of the routed block down by category and unit.

Each run is a sign-off output folder and the routed netlist it was made from:

    python3 scripts/power_breakdown.py --run build/signoff/lublin_cfar \\
        build/flow/results/ihp-sg13g2/lublin_cfar/base/6_final.v
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# Agreement of the breakdown with sign-off's total
SUM_TOLERANCE = 0.005

# Clock pin slew at which the flip-flops' internal power tables are read (ns)
CLOCK_SLEW_NS = 0.1

CLOCK_PORTS = ("clk", "ring_clk")

UNITS = [
    ("intake",                     r"u_front\.u_intake\."),
    ("line store and wrappers",    r"u_front\.u_line_store\."),
    ("column sums",                r"u_front\.u_column_sums\."),
    ("window",                     r"u_front\.u_window\."),
    ("lane 0",                     r"u_solve\.g_lane\[0\]\."),
    ("lane 1",                     r"u_solve\.g_lane\[1\]\."),
    ("lane 2",                     r"u_solve\.g_lane\[2\]\."),
    ("lane 3",                     r"u_solve\.g_lane\[3\]\."),
    ("threshold",                  r"u_solve\.u_threshold\."),
    ("cumulant with dispatch",     r"u_solve\."),
    ("record output",              r"u_record_out\.|rec_"),
    ("ring and configuration",     r"u_ring\.|u_config\.|u_ring_reset\.|ring_dout$"),
    ("intake",                     r"pix_ready$"),
]
OTHER_UNIT = "other"
UNIT_NAMES = list(dict.fromkeys(name for name, _ in UNITS)) + [OTHER_UNIT]

MACRO_GROUPS = [
    ("line store",    r"u_front\.u_line_store\."),
    ("column sums",   r"u_front\.u_column_sums\."),
    ("column delay",  r"u_front\.u_window\.u_column_delay\."),
]

CLOCK_PIN_GROUPS = [
    ("output FIFO storage",         r"u_record_out\.(g_entry\[\d+\]\.)?entry\["),
    ("lane context",                r"u_solve\.g_lane\[\d\]\.u_lane\.(context_|g_context\[)"),
    ("lane stages",                 r"u_solve\.g_lane\[\d\]\.u_lane\.(stage\d|result_)"),
    ("wrapper read data",           r"\.read_data\["),
    ("window",                      r"u_front\.u_window\."),
    ("column sums",                 r"u_front\.u_column_sums\."),
    ("intake",                      r"u_front\.u_intake\."),
    ("ring and configuration",      r"u_ring\.|u_config\.|u_ring_reset\."),
]

PHYSICAL_CELLS = r"sg13g2_(fill|decap|antenna|tap)"


class BreakdownError(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return OTHER_UNIT


def group_of(name, groups, default=None):
    for group, pattern in groups:
        if re.search(pattern, name):
            return group
    return default


# =============================================================================
# Liberty
# =============================================================================

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def sub(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            stack[-1].attrs[token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            args = [""]
            position += 2
            while tokens[position] != ")":
                if tokens[position] == ",":
                    args.append("")
                else:
                    args[-1] += tokens[position].strip('"')
                position += 1
            args = [arg for arg in args if arg]
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(token, args)
            continue
        raise BreakdownError(f"{path}: cannot parse near '{token} {following}'")
    if len(stack) != 1:
        raise BreakdownError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(table, slew):
    values = numbers(" ".join(table.attrs["values"]))
    if "index_1" not in table.attrs:
        return values[0]
    index = numbers(" ".join(table.attrs["index_1"]))
    if slew <= index[0]:
        return values[0]
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return values[-1]


class Cell:
    def __init__(self, group, macro):
        self.name = group.args[0]
        self.macro = macro or bool(group.sub("memory"))
        self.sequential = bool(group.sub("ff") or group.sub("latch") or group.sub("statetable"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.pins = {}
        self.clock_pins = set()
        self.clock_gate_out = None
        self.functions = {}
        self.capacitance = {}
        self.clock_energy = {}
        for pin in group.sub("pin") + group.sub("bus"):
            direction = pin.attrs.get("direction", "")
            for name in (re.sub(r"\[.*\]$", "", arg) for arg in pin.args):
                self.pins[name] = direction
                if pin.attrs.get("clock") == "true" or pin.attrs.get("clock_gate_clock_pin") == "true":
                    self.clock_pins.add(name)
                    self.clock_energy[name] = pin.sub("internal_power")
                if pin.attrs.get("clock_gate_out_pin") == "true":
                    self.clock_gate_out = name
                if "function" in pin.attrs:
                    self.functions[name] = pin.attrs["function"].replace(" ", "")
                if "capacitance" in pin.attrs:
                    self.capacitance[name] = float(pin.attrs["capacitance"])
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.buffer = self.inverter = False
        if not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace("(", "").replace(")", "")
            self.buffer = function == self.inputs[0]
            self.inverter = function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'")


def read_libraries(paths):
    cells = {}
    for number, path in enumerate(paths):
        root = parse_liberty(path)
        for library in root.sub("library"):
            for group in library.sub("cell"):
                cells[group.args[0]] = Cell(group, macro=number > 0)
    return cells


WHEN_LITERAL = re.compile(r"^(!?)([A-Za-z_]\w*)$")


def when_probability(when, duty):
    """Probability of a product of pin literals, pins taken as independent."""
    probability = 1.0
    for literal in re.split(r"[*&]", when.replace(" ", "").strip("()")):
        match = WHEN_LITERAL.match(literal)
        if not match:
            raise BreakdownError(f"when condition '{when}' is not a product of pins")
        value = duty(match.group(2))
        probability *= (1.0 - value) if match.group(1) else value
    return probability


def clock_pin_energy(groups, slew, duty):
    """Energy a transition of the clock pin (J), in total and of the group
    without a condition.

    Each internal_power group gives the mean of its rise and fall tables,
    weighted by the probability of its condition. The group without a
    condition has weight one and is added to the conditional ones, because
    the power engine of sign-off adds it so (quiet flip-flops confirm it).
    """
    energy = unconditional = 0.0
    for group in groups:
        tables = [group.sub(kind)[0] for kind in ("rise_power", "fall_power") if group.sub(kind)]
        if not tables:
            continue
        mean = sum(table_value(table, slew) for table in tables) / len(tables)
        when = group.attrs.get("when")
        energy += mean * (when_probability(when, duty) if when else 1.0)
        if not when:
            unconditional += mean
    return energy * 1e-12, unconditional * 1e-12


# =============================================================================
# Routed netlist
# =============================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)
    position = 0
    ports = {}
    instances = []
    aliases = []

    def net_name():
        nonlocal position
        token = tokens[position]
        position += 1
        name = token[1:] if token.startswith("\\") else token
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name

    def expression():
        nonlocal position
        if tokens[position] == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets.extend(expression())
            position += 1
            return nets
        if re.match(r"\d+'", tokens[position]):
            position += 1
            return [None]
        return [net_name()]

    while position < len(tokens) and tokens[position] != "module":
        position += 1
    while tokens[position] != ";":
        position += 1
    position += 1
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if token != "wire":
                        if width:
                            low, high = min(width), max(width)
                            for bit in range(low, high + 1):
                                ports[f"{name}[{bit}]"] = token
                        else:
                            ports[name] = token
                position += 1
            position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            aliases.extend(zip(left, right))
            position += 1
            continue
        cell = token
        instance = Instance(tokens[position + 1].lstrip("\\"), cell)
        position += 2
        if tokens[position] != "(":
            raise BreakdownError(f"{path}: unexpected '{tokens[position]}' in instance {instance.name}")
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise BreakdownError(f"{path}: positional connection in instance {instance.name}")
            pin = tokens[position + 1]
            position += 3
            nets = [] if tokens[position] == ")" else expression()
            position += 1
            instance.pins[pin] = nets
        position += 2
        instances.append(instance)
    if aliases:
        raise BreakdownError(f"{path}: assign statements are not handled ({len(aliases)} bits)")
    return ports, instances


# =============================================================================
# Sign-off outputs
# =============================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    activity = {}
    tail = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = ACTIVITY_LINE.match(line)
            if match and not tail:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line and len(tail) < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[len(tail)]:
                tail.append(line)
            elif line:
                raise BreakdownError(f"{path}:{number}: unparsed activity line: {line[:80]}")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instance_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise BreakdownError(f"{path}:{number}: value is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in power:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


def read_libraries_used(path):
    text = Path(path).read_text()
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", text)
    if not match:
        raise BreakdownError(f"{path}: no list of libraries")
    return re.findall(r'"([^"]+)"', match.group(1))


def read_signoff_groups(path):
    groups = defaultdict(set)
    periods = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["GROUP"]:
                groups[words[1]].add(words[2])
            elif words[:1] == ["CLOCK"]:
                periods[words[1]] = float(words[2])
    if not groups["sequential"] or not groups["clock"] or "clk" not in periods:
        raise BreakdownError(f"{path}: no register or clock groups")
    return groups, periods


def required(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"missing input {path}")
    return path


# =============================================================================
# Breakdown of one run
# =============================================================================

def strip_register(name):
    return re.sub(r"\$_\w+$", "", name)


def bank_of(name):
    """Register bank and, for memory arrays, entry of a flip-flop."""
    bits = strip_register(name)
    match = re.match(r"^(.*?)((?:\[\d+\])+)$", bits)
    if not match:
        return bits, None
    indices = re.findall(r"\[\d+\]", match.group(2))
    if len(indices) >= 2:
        return match.group(1), match.group(1) + "".join(indices[:-1])
    return match.group(1), None


def breakdown(folder, netlist_path, slew):
    folder = Path(folder)
    report = json.loads(required(folder / "report.json").read_text())
    figures = report["figures"]
    if "power_mw" not in figures:
        raise BreakdownError(f"{folder}/report.json holds no power figure")
    libraries = read_libraries_used(required(folder / "power" / "power.tcl"))
    cells = read_libraries([required(path) for path in libraries])
    activity = read_activity(required(folder / "activity" / "activity.tcl"))
    power = read_instance_power(required(folder / "power" / "instances.tsv"))
    signoff_groups, periods = read_signoff_groups(required(folder / "power" / "clocks.log"))
    ports, instances = read_netlist(required(netlist_path))

    # Connectivity
    drivers = {}
    sinks = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = (None, name)
        else:
            sinks[name].append((None, name))
    by_name = {}
    for instance in instances:
        cell = cells.get(instance.cell)
        if cell is None:
            raise BreakdownError(f"no Liberty cell {instance.cell} for {instance.name}")
        by_name[instance.name] = instance
        for pin, nets in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise BreakdownError(f"cell {instance.cell} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    drivers[net] = (instance, pin)
                else:
                    sinks[net].append((instance, pin))

    # The netlist leaves out fill and antenna cells
    missing = set(by_name) - set(power)
    extra = {name for name in set(power) - set(by_name) if not re.match(PHYSICAL_CELLS, power[name][0])}
    if missing or extra:
        sample = sorted(missing or extra)[:3]
        raise BreakdownError(f"{len(missing)} netlist instances missing from instances.tsv and "
                             f"{len(extra)} listed there but not in the netlist (e.g. {sample})")

    # Clock network, traced from the clock ports
    tree = {}
    gates = {}
    clocked = {}
    macro_clocks = set()
    odd_sinks = []
    pending = [(port, port) for port in CLOCK_PORTS if port in ports]
    seen = set()
    while pending:
        net, root = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks.get(net, []):
            if instance is None:
                odd_sinks.append(f"port {pin}")
                continue
            cell = cells[instance.cell]
            if cell.buffer or cell.inverter:
                tree[instance.name] = root
                pending.extend((out, root) for out in instance.pins[cell.outputs[0]] if out)
            elif cell.clock_gate and pin in cell.clock_pins:
                gates[instance.name] = root
                pending.extend((out, root) for out in instance.pins[cell.clock_gate_out] if out)
            elif cell.macro:
                macro_clocks.add(instance.name)
            elif cell.sequential and pin in cell.clock_pins:
                clocked[instance.name] = (root, pin, net)
            else:
                odd_sinks.append(f"{instance.name}/{pin} ({instance.cell})")

    # Flip-flop clock pins
    def pin_duty(instance_name):
        def duty(pin):
            key = f"{instance_name}.{pin}"
            if key not in activity:
                raise BreakdownError(f"no activity for pin {key}")
            return activity[key][1]
        return duty

    clock_pin = {}
    unconditional_w = defaultdict(float)
    clock_pin_cap_w = 0.0
    voltage = 1.2
    for name, (root, pin, net) in clocked.items():
        instance = by_name[name]
        cell = cells[instance.cell]
        key = f"{name}.{pin}"
        if key not in activity:
            raise BreakdownError(f"no activity for clock pin {key}")
        density = activity[key][0]
        energy, unconditional = clock_pin_energy(cell.clock_energy[pin], slew, pin_duty(name))
        clock_pin[name] = energy * density
        unconditional_w[root] += unconditional * density
        clock_pin_cap_w += 0.5 * cell.capacitance.get(pin, 0.0) * 1e-12 * voltage ** 2 * density

    # Units of the combinational cells, by what they feed
    endpoint_unit = {}
    combinational = {}
    for instance in instances:
        cell = cells[instance.cell]
        if instance.name in tree or instance.name in gates:
            continue
        if cell.macro or cell.sequential or cell.clock_gate:
            continue
        if re.match(PHYSICAL_CELLS, instance.cell):
            continue
        combinational[instance.name] = instance
    bit = {unit: 1 << number for number, unit in enumerate(UNIT_NAMES)}
    masks = {}

    def sink_mask(instance, pin):
        if instance is None:
            return bit[unit_of(pin)]
        if instance.name in combinational:
            return None
        cell = cells[instance.cell]
        if pin in cell.clock_pins and not cell.macro:
            return 0
        return bit[unit_of(instance.name)]

    for start in combinational.values():
        if start.name in masks:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance.name in masks and not expanded:
                continue
            cell = cells[instance.cell]
            loads = [load for out in cell.outputs for net in instance.pins.get(out, []) if net
                     for load in sinks.get(net, [])]
            if not expanded:
                masks[instance.name] = 0
                stack.append((instance, True))
                for load, pin in loads:
                    if load is not None and load.name in combinational and load.name not in masks:
                        stack.append((load, False))
                continue
            mask = 0
            for load, pin in loads:
                value = sink_mask(load, pin)
                mask |= masks.get(load.name, 0) if value is None else value
            masks[instance.name] = mask

    # Totals
    result = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    banks = defaultdict(lambda: [0, 0.0, 0.0])
    entries = defaultdict(lambda: [0, 0.0, 0.0])
    pin_groups = defaultdict(lambda: [0, 0.0])
    unclassified = []
    for name, (cell_name, internal, switching, leakage) in power.items():
        cell = cells[cell_name]
        dynamic = internal + switching
        result["leakage"] += leakage
        result["total"] += internal + switching + leakage
        if cell.macro:
            result["macro " + group_of(name, MACRO_GROUPS, "other macros")] += dynamic
        elif name in tree:
            result["clock tree " + tree[name]] += dynamic
        elif name in gates:
            result["clock gates"] += dynamic
        elif name in clocked:
            pin_power = clock_pin[name]
            result["clock pins " + clocked[name][0]] += pin_power
            units["registers"][unit_of(name)] += dynamic - pin_power
            bank, entry = bank_of(name)
            for table, key in ((banks, bank), (entries, entry)):
                if key:
                    table[key][0] += 1
                    table[key][1] += pin_power
                    table[key][2] += dynamic - pin_power
            group = group_of(name, CLOCK_PIN_GROUPS, "other registers")
            pin_groups[group][0] += 1
            pin_groups[group][1] += pin_power
        elif name in combinational:
            mask = masks[name]
            fed = [unit for unit in UNIT_NAMES if mask & bit[unit]]
            if not fed:
                result["unattributed"] += dynamic
                continue
            for unit in fed:
                units["logic"][unit] += dynamic / len(fed)
            if len(fed) > 1:
                result["logic split"] += dynamic
                result["logic split cells"] += 1
        elif re.match(PHYSICAL_CELLS, cell_name):
            result["physical cells"] += dynamic
        else:
            result["unattributed"] += dynamic
            unclassified.append(name)
    result["sum"] = (sum(value for key, value in result.items()
                         if key not in ("total", "logic split", "logic split cells"))
                     + sum(units["registers"].values()) + sum(units["logic"].values()))

    # Sign-off's own categories, rebuilt from its groups
    own = defaultdict(float)
    for name, (cell_name, internal, switching, leakage) in power.items():
        total = internal + switching + leakage
        if cells[cell_name].macro:
            own["macro"] += total
        elif name in signoff_groups["clock"]:
            own["clock"] += total
        elif name in signoff_groups["sequential"]:
            own["sequential"] += total
        else:
            own["combinational"] += total

    # Quiet flip-flops check the clock pin model: their internal power is
    # almost all clock pin.
    quiet = []
    for name, (root, clock, net) in clocked.items():
        pins = [pin for pin in by_name[name].pins if pin != clock]
        if clock_pin[name] > 0 and all(activity[f"{name}.{pin}"][0] == 0.0 for pin in pins):
            quiet.append(power[name][1] / clock_pin[name])
    quiet.sort()

    return {
        "frequency_mhz": 1e-6 / periods["clk"],
        "figures": figures,
        "result": result,
        "units": units,
        "banks": banks,
        "entries": entries,
        "pin_groups": pin_groups,
        "own": own,
        "odd_sinks": odd_sinks,
        "unclassified": unclassified,
        "counts": {"tree": len(tree), "gates": len(gates), "flops": len(clocked),
                   "macro clocks": len(macro_clocks), "combinational": len(combinational)},
        "pin_cap_w": clock_pin_cap_w,
        "unconditional_w": unconditional_w,
        "quiet": quiet,
        "clock_density": {port: activity.get(port, (0.0, 0.0))[0] for port in CLOCK_PORTS},
    }


# =============================================================================
# Report
# =============================================================================

def print_report(runs, slew, out):
    labels = [f"{run['frequency_mhz']:.1f} MHz" for run in runs]
    width = 12

    def title(text, columns):
        print(f"\n{text}\n", file=out)
        print(f"{'':48}" + "".join(f"{column:>{width}}" for column in columns), file=out)

    def row(label, values, form="{:.3f}"):
        print(f"{label:48}" + "".join(f"{form.format(value):>{width}}" for value in values), file=out)

    # Breakdown
    tables = []
    for run in runs:
        result, units = run["result"], run["units"]
        table = {}
        for group, _ in MACRO_GROUPS:
            table[f"Macros, {group}"] = result["macro " + group]
        table["Macros, other"] = result["macro other macros"]
        for port in CLOCK_PORTS:
            table[f"Clock tree cells, {port}"] = result["clock tree " + port]
        table["Clock gate cells"] = result["clock gates"]
        for port in CLOCK_PORTS:
            table[f"Register clock pins, {port}"] = result["clock pins " + port]
        for unit in UNIT_NAMES:
            table[f"Register data, {unit}"] = units["registers"][unit]
        for unit in UNIT_NAMES:
            table[f"Logic, {unit}"] = units["logic"][unit]
        table["Physical cells"] = result["physical cells"]
        table["Unattributed"] = result["unattributed"]
        table["Leakage"] = result["leakage"]
        tables.append(table)
    subtotals = [("Macros", "Macros, "), ("Clock network", ("Clock", "Register clock")),
                 ("Register data", "Register data, "), ("Logic", "Logic, ")]

    title("1 Power by category (mW)", labels)
    for label in tables[0]:
        row(label, [table[label] * 1e3 for table in tables])
    print("", file=out)
    for name, prefix in subtotals:
        row(name, [sum(value for key, value in table.items() if key.startswith(prefix)) * 1e3
                   for table in tables])
    row("Logic split between units, included above", [run["result"]["logic split"] * 1e3 for run in runs])
    row("Sum of the breakdown", [run["result"]["sum"] * 1e3 for run in runs])
    row("Sign-off power_mw", [run["figures"]["power_mw"] for run in runs])
    row("Difference (%)", [(run["result"]["sum"] * 1e3 / run["figures"]["power_mw"] - 1) * 100
                           for run in runs], form="{:+.4f}")

    # Sign-off's categories
    columns = [f"{label[:5]} {kind}" for label in labels for kind in ("own", "here")]
    title("2 Sign-off's categories, its figures and rebuilt from its groups (mW)", columns)
    for key in ("clock", "sequential", "combinational", "macro"):
        values = []
        for run in runs:
            values += [run["figures"][f"{key}_power_mw"], run["own"][key] * 1e3]
        row(key, values)

    # Clock network
    title("3 Clock network", labels)
    for key, label in (("tree", "Tree cells"), ("gates", "Clock gate cells"), ("flops", "Flip-flops"),
                       ("macro clocks", "Macros"), ("combinational", "Logic cells")):
        row(label, [run["counts"][key] for run in runs], form="{:d}")
    row("Logic cells split between units", [int(run["result"]["logic split cells"]) for run in runs],
        form="{:d}")
    row("Toggles of clk (per us)", [run["clock_density"]["clk"] * 1e-6 for run in runs], form="{:.1f}")
    row("Clock pins, unconditional table alone (mW)",
        [sum(run["unconditional_w"].values()) * 1e3 for run in runs])
    row("Clock pin capacitance, in tree switching (mW)", [run["pin_cap_w"] * 1e3 for run in runs])
    for run, label in zip(runs, labels):
        quiet = run["quiet"]
        if quiet:
            print(f"{label}: {len(quiet)} quiet flip-flops draw {quiet[len(quiet) // 2]:.3f} times "
                  f"the clock pin power here (median, {quiet[0]:.3f} to {quiet[-1]:.3f}).", file=out)
        for sink in run["odd_sinks"][:10]:
            print(f"{label}: the clock reaches {sink}.", file=out)
    print(f"Clock pin tables are read at {slew} ns.", file=out)

    # Register groups
    columns = [f"{label[:5]} {kind}" for label in labels for kind in ("flops", "mW")]
    title("4 Clock pin power of register groups, each flip-flop in the first group it matches", columns)
    for group in [name for name, _ in CLOCK_PIN_GROUPS] + ["other registers"]:
        values = []
        for run in runs:
            count, pin_power = run["pin_groups"].get(group, [0, 0.0])
            values += [f"{count:d}", f"{pin_power * 1e3:.3f}"]
        row(group, values, form="{}")

    def banks(text, key, limit):
        first = runs[0][key]
        order = sorted(first, key=lambda name: -(first[name][1] + first[name][2]))[:limit]
        columns = [f"{label[:5]} {kind}" for label in labels for kind in ("flops", "clock", "data")]
        print(f"\n{text}\n", file=out)
        print(f"{'':56}" + "".join(f"{column:>{width}}" for column in columns), file=out)
        for name in order:
            values = ""
            for run in runs:
                count, pin_power, data = run[key].get(name, [0, 0.0, 0.0])
                values += f"{count:>{width}d}{pin_power * 1e3:>{width}.3f}{data * 1e3:>{width}.3f}"
            print(f"{name:56}{values}", file=out)

    banks("5 Register banks by power, top 40 (mW, memory arrays in total)", "banks", 40)
    banks("6 Memory array entries by power, top 40 (mW)", "entries", 40)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", nargs=2, action="append", required=True,
                        metavar=("SIGNOFF", "NETLIST"),
                        help="sign-off output folder and routed netlist of one grade")
    parser.add_argument("--clock-slew", type=float, default=CLOCK_SLEW_NS)
    parser.add_argument("--output", help="report file, else standard output")
    args = parser.parse_args()

    try:
        runs = [breakdown(folder, netlist, args.clock_slew) for folder, netlist in args.run]
    except (BreakdownError, OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"power_breakdown: {error}")

    out = open(args.output, "w") if args.output else sys.stdout
    print_report(runs, args.clock_slew, out)

    failed = False
    for run in runs:
        result = run["result"]
        breakdown_w = result["sum"]
        signoff_w = run["figures"]["power_mw"] * 1e-3
        difference = (breakdown_w - signoff_w) / signoff_w
        if abs(difference) > SUM_TOLERANCE:
            print(f"power_breakdown: {run['frequency_mhz']:.1f} MHz sums to {breakdown_w * 1e3:.3f} mW, "
                  f"sign-off gives {signoff_w * 1e3:.3f} mW ({difference * 100:+.2f} %)", file=sys.stderr)
            failed = True
    if args.output:
        out.close()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
