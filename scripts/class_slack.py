#!/usr/bin/env python3
"""Setup slack of a routed block by path class, split into its parts.

Reads the paths that scripts/class_paths.tcl wrote (one per endpoint, worst
first) for one or more databases, and prints for each class the worst path's
slack with its launch and capture clock latency, cell and wire delay of the
data path, setup time and reconvergence credit. With two runs it prints the
difference of each part, the second minus the first.
"""

import argparse
import json
import re
import sys

NS = 1e9

# Classes of the specification, section 8.2: named by the unit of the
# endpoint, except the SRAM read class (from a macro output), the SRAM input
# class (into a macro input) and the stream classes (from or to a port).
UNITS = [
    ("window", r"u_front\.u_window\."),
    ("column_sums", r"u_front\.u_column_sums\."),
    ("line_store", r"u_front\.u_line_store\."),
    ("intake", r"u_front\.u_intake\."),
    ("cumulant", r"u_solve\.u_cumulant\."),
    ("solver", r"u_solve\."),
    ("record_output", r"u_record_out\."),
    ("configuration", r"u_(config|ring)\."),
]
CLASSES = ["sram_read", "sram_inputs", "stream_inputs", "stream_outputs"] + [name for name, _ in UNITS] + ["other"]
MACRO_OUTPUT = re.compile(r"u_macro/A_DOUT")
MACRO_INPUT = re.compile(r"u_macro/A_")


def load(path):
    text = open(path).read()
    start = text.find("{")
    if start < 0:
        sys.exit(f"FAIL no JSON in {path}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        sys.exit(f"FAIL no paths in {path}")
    return checks


def classify(check):
    start, end = check["startpoint"], check["endpoint"]
    if MACRO_OUTPUT.search(start) or any(MACRO_OUTPUT.search(p["pin"]) for p in check["source_path"][:2]):
        return "sram_read"
    if MACRO_INPUT.search(end):
        return "sram_inputs"
    if "/" not in start:
        return "stream_inputs"
    if "/" not in end:
        return "stream_outputs"
    for name, pattern in UNITS:
        if re.match(pattern, end):
            return name
    return "other"


def parts(check):
    """Slack and its parts, in ns."""
    source = check.get("source_clock_path", [])
    target = check.get("target_clock_path", [])
    data = check["source_path"]
    launch = source[-1]["arrival"] if source else 0.0
    # The capture path's first point is the clock edge at the port
    capture_edge = target[0]["arrival"] if target else 0.0
    capture = (target[-1]["arrival"] - capture_edge) if target else 0.0
    cell = wire = 0.0
    previous = data[0]["arrival"]
    for point in data[1:]:
        step = point["arrival"] - previous
        previous = point["arrival"]
        # A step that ends on an input pin is a wire, one that ends on an
        # output pin crosses a cell (the first such is the clock-to-output)
        if "capacitance" in point:
            cell += step
        else:
            wire += step
    start_offset = data[0]["arrival"] - launch
    return {
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "cell": (cell + start_offset) * NS,
        "wire": wire * NS,
        "setup": check["margin"] * NS,
        "crpr": check["crpr"] * NS,
        "endpoint": check["endpoint"],
    }


def worst_by_class(checks):
    worst = {}
    for check in checks:
        name = classify(check)
        if name not in worst:
            worst[name] = parts(check)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="LABEL=PATHS.json")
    parser.add_argument("--output")
    options = parser.parse_args()

    runs = []
    for run in options.runs:
        label, _, path = run.partition("=")
        if not path:
            sys.exit(f"FAIL {run}: LABEL=PATHS.json expected")
        runs.append((label, worst_by_class(load(path))))

    fields = ["slack", "launch", "capture", "cell", "wire", "setup", "crpr"]
    lines = []
    for label, worst in runs:
        lines.append(f"{label}: worst path of each class, ns")
        lines.append(f"{'class':16}" + "".join(f"{field:>9}" for field in fields) + "  endpoint")
        for name in CLASSES:
            if name in worst:
                row = worst[name]
                lines.append(f"{name:16}" + "".join(f"{row[field]:+9.3f}" for field in fields) + "  " + row["endpoint"])
        lines.append("")
    if len(runs) == 2:
        (first, a), (second, b) = runs
        lines.append(f"{second} minus {first}, ns (slack = capture - launch - cell - wire - setup + crpr + period)")
        lines.append(f"{'class':16}" + "".join(f"{field:>9}" for field in fields))
        for name in CLASSES:
            if name in a and name in b:
                lines.append(f"{name:16}" + "".join(f"{b[name][f] - a[name][f]:+9.3f}" for f in fields))
    text = "\n".join(lines) + "\n"
    if options.output:
        open(options.output, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
