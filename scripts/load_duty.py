#!/usr/bin/env python3
# =============================================================================
# load_duty.py  Load duty of every register bank from a value-change dump
# =============================================================================
"""Gives each register bank the fraction of clock cycles in which it changes.

    python3 scripts/load_duty.py --design design.json --vcd RUN.vcd --log RUN.log

A bank is a register that the RTL loads in a clocked always block, in one
instance. An array counts once an entry and once as a whole.
"""

import argparse
import json
import os
import re
import sys

MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
CLOCKED = re.compile(r"\balways\s*@\s*\(\s*(posedge|negedge)\b")
ALWAYS = re.compile(r"\balways\b")
LOAD = re.compile(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=")
ENTRY = re.compile(r"^(\w+)\[(\d+)\]$")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class Module:
    def __init__(self, name, body):
        self.name = name
        self.registers = set()
        self.instances = {}
        clocked = False
        for line in body.splitlines():
            if ALWAYS.search(line):
                clocked = bool(CLOCKED.search(line))
            match = LOAD.match(line)
            if match and clocked:
                self.registers.add(match.group(1))
        self.body = body

    def find_instances(self, names):
        for name in names:
            pattern = re.compile(r"\b" + name + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
            for match in pattern.finditer(self.body):
                self.instances[match.group(1)] = name


def read_rtl(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in MODULE.finditer(text):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    for module in modules.values():
        module.find_instances(modules)
    return modules


class Bank:
    def __init__(self, path, name, bits):
        self.path = path
        self.name = name
        self.bits = bits
        self.changes = {"core": 0, "ring": 0}
        self.window_changes = 0
        self.array = None

    def count(self, domain, in_window):
        if domain:
            self.changes[domain] += 1
            if domain == "core" and in_window:
                self.window_changes += 1


def read_header(handle, args, modules):
    """Maps dump codes to banks, and finds the clocks and the window marker."""
    top = args.scope.split(".")
    scope = []
    owners = []
    banks = {}
    codes = {}
    signals = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$enddefinitions":
            return banks, codes, signals
        if words[0] == "$scope":
            kind, name = words[1], words[2]
            scope.append(name)
            parent = owners[-1] if owners else None
            if scope == top:
                owner = modules.get(args.top)
                if owner is None:
                    raise SystemExit(f"FAIL no RTL module {args.top}")
            elif parent is None or kind != "module":
                owner = None
            elif name in parent.instances:
                owner = modules.get(parent.instances[name])
            else:
                owner = parent
            owners.append(owner)
        elif words[0] == "$upscope":
            scope.pop()
            owners.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            full = ".".join(scope + [name])
            signals.setdefault(full, code)
            owner = owners[-1] if owners else None
            if owner is None or words[1] != "reg":
                continue
            match = ENTRY.match(name)
            register = match.group(1) if match else name
            if register not in owner.registers:
                continue
            path = ".".join(scope[len(top):])
            bank = Bank(path, name, int(words[2]))
            banks[(path, name)] = bank
            codes.setdefault(code, []).append(bank)
    raise SystemExit("FAIL the dump has no end of definitions")


def check_log(path):
    status_path = os.path.splitext(path)[0] + ".status"
    if not os.path.isfile(path) or not os.path.isfile(status_path):
        raise SystemExit(f"FAIL no log or exit status for {path}")
    with open(status_path) as handle:
        status = handle.read().strip()
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if status != "0" or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise SystemExit(f"FAIL the run did not pass (exit status {status}), see {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--root", default=".", help="folder that the RTL paths start from")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with its .status file")
    parser.add_argument("--scope", default="lublin_cfar_tb.dut")
    parser.add_argument("--top", default="lublin_cfar")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--window", default="load_duty_dump.measured",
                        help="marker that is 1 over the measured window")
    parser.add_argument("--require-window", action="store_true",
                        help="fail if the measured window holds no cycle")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    check_log(args.log)
    with open(args.design) as handle:
        design = json.load(handle)
    modules = read_rtl(os.path.join(args.root, path) for path in design["files"])

    with open(args.vcd, errors="replace") as handle:
        banks, codes, signals = read_header(handle, args, modules)
        names = {"core": f"{args.scope}.{args.clock}", "ring": f"{args.scope}.{args.ring_clock}",
                 "window": args.window}
        for name in names.values():
            if name not in signals:
                raise SystemExit(f"FAIL no signal {name} in {args.vcd}")
        if not banks:
            raise SystemExit(f"FAIL no register bank of the RTL found in {args.vcd}")
        clock_codes = {signals[names["core"]]: "core", signals[names["ring"]]: "ring"}
        window_code = signals[names["window"]]

        # Arrays as a whole
        arrays = {}
        for bank in banks.values():
            match = ENTRY.match(bank.name)
            if match:
                key = (bank.path, match.group(1))
                if key not in arrays:
                    arrays[key] = Bank(bank.path, f"{match.group(1)}[*]", 0)
                arrays[key].bits += bank.bits
                bank.array = arrays[key]

        # Value changes, settled at the end of each time step
        values = {}
        settled = {}
        clock_level = {"core": "x", "ring": "x"}
        edges = {"core": 0, "ring": 0}
        window_edges = 0
        window = "0"
        rose = set()
        touched = set()
        steps = 0

        def settle():
            nonlocal window_edges
            domain = "core" if "core" in rose else "ring" if "ring" in rose else None
            in_window = window == "1"
            if domain:
                edges[domain] += 1
                if domain == "core" and in_window:
                    window_edges += 1
            changed_arrays = set()
            for code in touched:
                value = values[code]
                if settled.get(code) != value:
                    settled[code] = value
                    for bank in codes[code]:
                        bank.count(domain, in_window)
                        if bank.array:
                            changed_arrays.add(bank.array)
            for array in changed_arrays:
                array.count(domain, in_window)
            rose.clear()
            touched.clear()

        for number, line in enumerate(handle, 1):
            first = line[:1]
            if first == "#":
                settle()
                steps += 1
                continue
            if first in "bBrR":
                try:
                    value, code = line[1:].split()
                except ValueError:
                    raise SystemExit(f"FAIL {args.vcd}: unread line after the header, {number}: {line.strip()}")
            elif first in "01xXzZ":
                value, code = first, line[1:].strip()
            elif first == "$" or line.strip() == "":
                continue
            else:
                raise SystemExit(f"FAIL {args.vcd}: unread line after the header, {number}: {line.strip()}")
            if code in codes:
                values[code] = value
                touched.add(code)
            if code in clock_codes:
                domain = clock_codes[code]
                if clock_level[domain] == "0" and value == "1":
                    rose.add(domain)
                clock_level[domain] = value
            if code == window_code:
                window = value
        settle()

    if edges["core"] == 0:
        raise SystemExit(f"FAIL no rising edge of {names['core']} in {args.vcd}")
    if args.require_window and window_edges == 0:
        raise SystemExit(f"FAIL no core clock cycle in the measured window ({args.window}) of {args.vcd}")

    rows = list(banks.values()) + list(arrays.values())

    rows.sort(key=lambda bank: (-bank.bits, natural(bank.path), natural(bank.name)))
    bits = sum(bank.bits for bank in banks.values())
    print(f"Load duty of register banks{', ' + args.label if args.label else ''}")
    print(f"Dump {args.vcd}, {steps} time steps")
    print(f"{edges['core']} core clock cycles in the whole run, {window_edges} in the measured window, "
          f"{edges['ring']} ring clock cycles")
    print(f"{len(banks)} banks with {bits} flip-flops, and {len(arrays)} arrays counted also as a whole")
    print("Duty is the fraction of cycles of the bank's clock in which any bit of it changes. A load")
    print("of the value already held is not seen, so the duty is a lower bound of the load duty.")
    print("Ring banks count ring clock cycles, core banks core clock cycles, and the window column")
    print("counts core clock cycles of the measured window only.")
    print()
    print(f"{'Instance':<44} {'Bank':<24} {'Bits':>5} {'Clock':<5} {'Changes':>8} {'Duty':>7} "
          f"{'Window':>7} {'Duty':>7}")
    for bank in rows:
        domain = "ring" if bank.changes["ring"] > bank.changes["core"] else "core"
        changes = bank.changes[domain]
        duty = changes / edges[domain] if edges[domain] else 0.0
        window_duty = bank.window_changes / window_edges if window_edges else 0.0
        print(f"{bank.path or '.':<44} {bank.name:<24} {bank.bits:>5} {domain:<5} {changes:>8} {duty:>7.4f} "
              f"{bank.window_changes:>7} {window_duty:>7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
