#!/usr/bin/env python3
# =============================================================================
# eco_cone.py  Threshold nets and decision cone of a netlist
# =============================================================================
"""Finds, in a flat gate-level netlist of the block, the nets that carry the
threshold sum lt (bits 23 to 6) and the cone of the decision register that
only the old comparator uses.

Nets are matched by value: every net in the fan-in of the decision and
log_threshold registers is evaluated from the Liberty functions over random
values of the threshold unit's registers, and compared with lt computed from
the same register values. The ECO netlist is proved equal to the patched
RTL afterwards, so a wrong match cannot pass unseen.
"""

import argparse
import json
import random
import re
import sys

UNIT = "u_solve.u_threshold."
DECISION = UNIT + "res_data[63]"
THRESHOLD_FIELD = [UNIT + f"res_data[{bit}]" for bit in range(31, 47)]
VECTORS = 4096

# =============================================================================
# Liberty
# =============================================================================


def read_liberty(path):
    """Output pins and functions, input pins and sequential cells."""
    cells = {}
    name = None
    pin = None
    direction = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
        if match:
            name = match.group(1)
            cells[name] = {"outputs": {}, "inputs": [], "sequential": False}
            pin = None
            continue
        if name is None:
            continue
        if re.match(r"(ff|latch|statetable)\s*\(", text):
            cells[name]["sequential"] = True
        match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", text)
        if match and pin is not None:
            direction = match.group(1)
            if direction == "input":
                cells[name]["inputs"].append(pin)
            continue
        match = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", text)
        if match and pin is not None and direction == "output":
            cells[name]["outputs"][pin] = match.group(1)
    return cells


def python_function(function, inputs):
    """A Liberty function as a Python expression over bit-vector integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced {function}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        if token in inputs:
            return f"value[{token!r}]"
        raise ValueError(f"unknown term {token} in {function}")

    def both():
        text = primary()
        while peek() in ("*", "&"):
            take()
            text = f"({text} & {primary()})"
        return text

    def differ():
        text = both()
        while peek() == "^":
            take()
            text = f"({text} ^ {both()})"
        return text

    def either():
        text = differ()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {differ()})"
        return text

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unread terms in {function}")
    return compile(expression, function, "eval")


# =============================================================================
# Netlist
# =============================================================================


def read_netlist(path):
    """Instances as name -> (cell, {pin: net}) of the one flat module."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + identifier + r"\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"no instance read from {path}")
    return instances


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True, help="JSON plan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in library:
            continue
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def register(rtl_name):
        """The flip-flop that holds an RTL register bit, and its D and Q nets."""
        found = [name for name in instances if name.startswith(rtl_name + "$")]
        if len(found) != 1:
            sys.exit(f"expected one flip-flop for {rtl_name}, found {found}")
        cell, pins = instances[found[0]]
        return found[0], pins["D"], pins["Q"]

    def combinational(name):
        cell = instances[name][0]
        return cell in library and not library[cell]["sequential"] and library[cell]["outputs"] \
            and library[cell]["inputs"]

    # Fan-in cones of the decision and the log_threshold field
    decision_register, decision_net, _ = register(DECISION)
    roots = [decision_net] + [register(name)[1] for name in THRESHOLD_FIELD]
    cone = set()
    sources = set()
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or not combinational(driver[0]):
            sources.add(net)
            continue
        cone.add(driver[0])
        cell, pins = instances[driver[0]]
        for pin in library[cell]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])

    # Random register values and the RTL's lt, l_cut and edge terms
    rng = random.Random(args.seed)
    fields = {
        "collect_scale": 23, "collect_entry": 16, "collect_intensity": 16,
        "collect_edge": 1,
    }
    samples = [{field: rng.getrandbits(width) for field, width in fields.items()} for _ in range(VECTORS)]
    samples += [{"collect_scale": (1 << 22) | rng.getrandbits(22), "collect_entry": rng.getrandbits(16),
                 "collect_intensity": rng.getrandbits(16), "collect_edge": 0} for _ in range(VECTORS // 4)]
    count = len(samples)
    mask = (1 << count) - 1

    def signed(value, width):
        return value - (1 << width) if value >> (width - 1) else value

    def pack(bits):
        word = 0
        for index, bit in enumerate(bits):
            word |= (bit & 1) << index
        return word

    lt = [(signed(s["collect_scale"], 23) + (signed(s["collect_entry"], 16) << 6)) & 0xFFFFFF for s in samples]
    expected = {f"lt[{bit}]": pack([(value >> bit) & 1 for value in lt]) for bit in range(24)}

    value = {}
    register_names = {}
    unknown = []
    for net in sources:
        driver = drivers.get(net)
        if driver is None:
            unknown.append(net)
            continue
        name = driver[0]
        match = re.match(re.escape(UNIT) + r"(\w+)(?:\[(\d+)\])?\$", name)
        if match and match.group(1) in fields:
            field, bit = match.group(1), int(match.group(2) or 0)
            if driver[1] != "Q":
                sys.exit(f"{name} drives {net} from {driver[1]}")
            value[net] = pack([(s[field] >> bit) & 1 for s in samples])
            register_names[net] = f"{field}[{bit}]"
        elif instances[name][0].startswith("sg13g2_tie"):
            value[net] = mask if "hi" in instances[name][0] else 0
        else:
            # Any other register or port is free: random, shared by all
            value[net] = rng.getrandbits(count)
            register_names[net] = name
    if unknown:
        sys.exit(f"undriven cone inputs: {unknown[:5]}")

    compiled = {}
    order = []
    placed = set(sources)
    pending = set(cone)
    while pending:
        progress = False
        for name in sorted(pending):
            cell, pins = instances[name]
            if all(pins.get(pin) in placed for pin in library[cell]["inputs"] if pin in pins):
                order.append(name)
                for pin, net in pins.items():
                    if pin in library[cell]["outputs"]:
                        placed.add(net)
                pending.discard(name)
                progress = True
        if not progress:
            sys.exit(f"loop in the cone at {sorted(pending)[:5]}")

    for name in order:
        cell, pins = instances[name]
        inputs = {pin: value[pins[pin]] for pin in library[cell]["inputs"] if pin in pins}
        for pin, function in library[cell]["outputs"].items():
            if pin not in pins:
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = python_function(function, library[cell]["inputs"])
            value[pins[pin]] = eval(compiled[key], {"value": inputs, "mask": mask}) & mask

    # The old decision must follow the old rule, or the registers were misread
    edge_decide = [net for net, name in register_names.items() if "cfg_edge_decide" in name]
    if len(edge_decide) != 1:
        sys.exit(f"expected one edge-decide input, found {edge_decide}")
    decide = value[edge_decide[0]]
    old = pack([int((s["collect_intensity"] << 4) > signed(lt_value, 24)) for s, lt_value in zip(samples, lt)])
    edge = pack([s["collect_edge"] for s in samples])
    old_decision = old & ((mask ^ edge) | decide)
    if value[decision_net] != old_decision:
        sys.exit("the decision register's input does not follow the old rule")

    # Cells whose every load lies in the decision's own cone
    removable = set()
    frontier = [drivers[decision_net][0]] if decision_net in drivers and combinational(drivers[decision_net][0]) else []
    dead_nets = {decision_net}
    changed = True
    candidates = set()
    stack = [decision_net]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or not combinational(driver[0]) or driver[0] in candidates:
            continue
        candidates.add(driver[0])
        cell, pins = instances[driver[0]]
        for pin in library[cell]["inputs"]:
            if pin in pins:
                stack.append(pins[pin])
    while changed:
        changed = False
        for name in sorted(candidates - removable):
            cell, pins = instances[name]
            outputs = [pins[pin] for pin in library[cell]["outputs"] if pin in pins]
            if all(all(load[0] in removable or (net == decision_net and load[0] == decision_register)
                       for load in loads.get(net, [])) for net in outputs):
                removable.add(name)
                dead_nets.update(outputs)
                changed = True

    # Surviving nets that carry lt bits, of either polarity
    survivors = {}
    for net, word in value.items():
        if net in dead_nets:
            continue
        for bit in range(6, 24):
            if word == expected[f"lt[{bit}]"]:
                survivors.setdefault(bit, []).append((net, "true"))
            elif word == mask ^ expected[f"lt[{bit}]"]:
                survivors.setdefault(bit, []).append((net, "inverted"))

    # Bits 22 and 21 matter only through whether either is set while lt is
    # positive, which the saturation's high flag tells on its own.
    positive = mask ^ expected["lt[23]"]
    high = expected["lt[22]"] | expected["lt[21]"]
    high_flags = []
    for net, word in value.items():
        if net in dead_nets:
            continue
        if word & positive == high & positive and word != 0:
            high_flags.append((net, "true"))
        elif (mask ^ word) & positive == high & positive:
            high_flags.append((net, "inverted"))

    missing = [bit for bit in range(6, 24) if bit not in survivors and not (bit in (21, 22) and high_flags)]
    intensity = {}
    for net, name in register_names.items():
        match = re.match(r"collect_intensity\[(\d+)\]$", name)
        if match:
            intensity[int(match.group(1))] = net
    edge_nets = [net for net, name in register_names.items() if name == "collect_edge[0]"]

    plan = {
        "netlist": args.netlist,
        "decision_register": decision_register,
        "decision_net": decision_net,
        "edge_decide_net": edge_decide[0],
        "edge_net": edge_nets[0] if edge_nets else None,
        "intensity_nets": {str(bit): intensity.get(bit) for bit in range(16)},
        "threshold_nets": {str(bit): sorted(survivors.get(bit, []),
                                            key=lambda item: (len(loads.get(item[0], [])), item[1] != "true", item[0]))
                           for bit in range(6, 24)},
        "high_flag_nets": sorted(high_flags, key=lambda item: (len(loads.get(item[0], [])), item[1] != "true", item[0])),
        "missing_threshold_bits": missing,
        "removed_cells": sorted(removable),
        "removed_cell_masters": {name: instances[name][0] for name in sorted(removable)},
        "dead_nets": sorted(dead_nets - {decision_net}),
        "cone_cells": len(cone),
        "vectors": count,
    }
    with open(args.output, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"decision register {decision_register}, input net {decision_net}")
    print(f"cone of decision and log_threshold: {len(cone)} cells, {len(sources)} sources")
    print(f"old comparator: {len(removable)} cells removable, {len(dead_nets) - 1} nets")
    for bit in range(6, 24):
        print(f"lt[{bit:2d}]: {survivors.get(bit, [])[:3]}")
    print(f"lt[22] | lt[21] while lt is positive: {high_flags[:3]}")
    if missing:
        print(f"FAIL no surviving net for lt bits {missing}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
