#!/usr/bin/env python3
# =============================================================================
# eco_design.py  Design descriptions of the decision ECO
# =============================================================================

import argparse
import json
import sys
from pathlib import Path

SOURCE = "build/eco_decision/src"

# Each ECO description is that of the one die at its grade, with the
# patched copy of the RTL, model, testbench and cases in place of the
# frozen ones.
GRADES = {
    "design_eco_decision.json": "design_135.json",
    "design_eco_decision_at_117.json": "design.json",
}


def copy_path(path):
    for folder in ("rtl/", "tb/", "model/", "tests/cases"):
        if path.startswith(folder):
            return f"{SOURCE}/{path}"
    sys.exit(f"no patched copy for {path}")


def eco_design(text):
    design = json.loads(text)
    design["files"] = [copy_path(path) for path in design["files"]]
    design["bench"]["files"] = [copy_path(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [copy_path(path) for path in design["bench"]["data"]]
    design["model"] = copy_path(design["model"])
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    stale = []
    for name, source in GRADES.items():
        text = eco_design(Path(source).read_text())
        path = Path(name)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
            print(f"wrote {name}")
    if stale:
        sys.exit("out of date: " + " ".join(stale))
    if args.check:
        print("ECO design descriptions match their sources")


if __name__ == "__main__":
    main()
