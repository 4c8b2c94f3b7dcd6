#!/usr/bin/env python3
# =============================================================================
# mutant_copy.py  Renamed RTL copy with one mutant applied
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

INTAKE = "rtl/common/cfar_intake.v"
GUARD_LOAD = "beat_guard_active <= (row != 13'd0) | ~early_group;"

# Mutant: (file, exact text, replacement)
MUTANTS = {
    "103": (INTAKE, GUARD_LOAD, "beat_guard_active <= 1'b1;"),
    "guard_low": (INTAKE, GUARD_LOAD, "beat_guard_active <= 1'b0;"),
}


def fail(message):
    print(f"mutant_copy: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL of design.json with one mutant and renamed modules.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the paths of design.json start from")
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--suffix", default="_mutant")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    files = json.loads(Path(arguments.design).read_text())["files"]
    texts = {}
    for name in files:
        path = root / name
        if not path.is_file():
            fail(f"no file {path}")
        texts[name] = path.read_text()

    # Mutant edit
    target, pattern, replacement = MUTANTS[arguments.mutant]
    if target not in texts:
        fail(f"{target} is not in {arguments.design}")
    found = texts[target].count(pattern)
    if found != 1:
        fail(f"'{pattern}' found {found} times in {root / target}, expected exactly once")
    texts[target] = texts[target].replace(pattern, replacement)

    # Module names of the copy
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
    if not modules:
        fail("no module found")
    word = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    for name in texts:
        texts[name] = word.sub(lambda match: match.group(1) + arguments.suffix, texts[name])

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    listing = []
    for name, text in texts.items():
        path = output / Path(name).name
        if str(path) in listing:
            fail(f"two files named {path.name}")
        path.write_text(text)
        listing.append(str(path))
    (output / "files.f").write_text("\n".join(listing) + "\n")

    print(f"mutant {arguments.mutant}: {target} '{pattern}' -> '{replacement}', "
          f"{len(modules)} modules renamed with {arguments.suffix}, {len(listing)} files in {output}")


if __name__ == "__main__":
    main()
