#!/usr/bin/env python3
# =============================================================================
# check_shared_rtl.py  Both kit builds share RTL outside wrappers
# =============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Memory and clock-cell wrappers, one copy in each kit folder
WRAPPERS = ["cfar_clock_gate.v", "cfar_sram_*.v"]
KIT_FOLDERS = {"SG13G2": "sg13g2", "sky130": "sky130"}


def is_wrapper(path):
    return any(fnmatch.fnmatch(path.name, pattern) for pattern in WRAPPERS)


def ports(path):
    """Module names with the direction and name of each port."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    found = {}
    for name, header in re.findall(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S):
        found[name] = sorted(re.findall(r"\b(input|output|inout)\b[^,]*?(\w+)\s*(?=,|$)", header.strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that the SG13G2 and sky130 builds share their RTL.")
    parser.add_argument("--design", default="design.json", help="design.json of the SG13G2 build")
    parser.add_argument("--rtl-root", default="rtl", help="folder that holds the kit folders")
    parser.add_argument("sky130", nargs="+", help="RTL files of the sky130 synthesis")
    arguments = parser.parse_args()

    lists = {
        "SG13G2": [Path(name) for name in json.loads(Path(arguments.design).read_text())["files"]],
        "sky130": [Path(name) for name in arguments.sky130],
    }
    root = Path.cwd().resolve()
    faults = []

    # Files
    for build, files in lists.items():
        for path in files:
            if not path.is_file():
                faults.append(f"{build}: {path} does not exist")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1

    # Paths are compared resolved and shown as given
    given = {path.resolve(): path for files in lists.values() for path in files}
    lists = {build: [path.resolve() for path in files] for build, files in lists.items()}
    shared = {build: {path for path in files if not is_wrapper(path)} for build, files in lists.items()}
    wrappers = {build: {path.name: path for path in files if is_wrapper(path)} for build, files in lists.items()}

    def shown(path):
        return given[path].as_posix()

    # Shared RTL
    for build, other in (("SG13G2", "sky130"), ("sky130", "SG13G2")):
        for path in sorted(shared[build] - shared[other]):
            twins = [twin for twin in shared[other] - shared[build] if twin.name == path.name]
            if not twins:
                faults.append(f"{shown(path)} is in the {build} build only")
            elif build == "SG13G2":
                same = "identical" if twins[0].read_bytes() == path.read_bytes() else "differing"
                faults.append(f"{shown(path)} ({build}) and {shown(twins[0])} ({other}) are {same} copies, not one shared file")

    # Wrappers
    for build, other in (("SG13G2", "sky130"), ("sky130", "SG13G2")):
        for name, path in sorted(wrappers[build].items()):
            folder = f"{arguments.rtl_root}/{KIT_FOLDERS[build]}"
            if path.parent != (root / folder).resolve():
                faults.append(f"{shown(path)} is a {build} wrapper outside {folder}")
            if name not in wrappers[other]:
                faults.append(f"wrapper {name} is in the {build} build only")
            elif build == "SG13G2" and ports(path) != ports(wrappers[other][name]):
                faults.append(f"{shown(path)} and {shown(wrappers[other][name])} differ in their modules or ports")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(shared['SG13G2'] & shared['sky130'])} shared files, {len(wrappers['SG13G2'])} SG13G2 and "
          f"{len(wrappers['sky130'])} sky130 wrappers, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
