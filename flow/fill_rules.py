#!/usr/bin/env python3
# =============================================================================
# fill_rules.py  Metal fill rules of the block
# =============================================================================

# Starts from the platform's fill rules. TopMetal2 is dropped, because the
# chip grid fills it. On Metal1 to Metal5 the platform places one shape
# size, 2 x 5 um, 1.2 um apart, which left Metal1 to Metal4 under the
# kit's density rules. Smaller shapes fill the gaps that it leaves, down to
# the kit's least filler width of 1 um, and they stand 0.45 um apart, just
# over the kit's least space between fillers (0.42 um). At 0.6 um Metal1
# and Metal2 reached 34.5% against the global 35%.

import argparse
import json

KEPT_FREE = ["TopMetal2"]
SIZES = {
    "upright": ([2.0, 1.0, 1.0], [5.0, 2.0, 1.0]),
    "across": ([5.0, 2.0, 1.0], [2.0, 1.0, 1.0]),
}
SHAPES = {"Metal1": "upright", "Metal2": "across", "Metal3": "upright", "Metal4": "across", "Metal5": "upright"}
SPACE_TO_FILL = 0.45
LEAST_SPACE_TO_METAL = 0.42
SPACED_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]

parser = argparse.ArgumentParser()
parser.add_argument("--space-to-metal", type=float, help="space from fill to other metal on Metal2 to Metal5, um")
parser.add_argument("platform_rules")
parser.add_argument("output")
arguments = parser.parse_args()

rules = json.load(open(arguments.platform_rules))
layers = rules["layers"]
for layer in KEPT_FREE + list(SHAPES):
    if layer not in layers:
        parser.exit(1, "fill_rules.py: %s has no rule for %s\n" % (arguments.platform_rules, layer))
for layer in KEPT_FREE:
    del layers[layer]
for layer, shape in SHAPES.items():
    widths, heights = SIZES[shape]
    layers[layer]["non-opc"]["width"] = widths
    layers[layer]["non-opc"]["height"] = heights
    layers[layer]["non-opc"]["space_to_fill"] = SPACE_TO_FILL

# Fill may stand 0.42 um from other metal (rule MFil.c). The platform keeps
# it 1 um away, which left Metal2 under its global density on a core
# filled as densely as the compact outline's.
if arguments.space_to_metal is not None:
    if arguments.space_to_metal < LEAST_SPACE_TO_METAL:
        parser.exit(1, "fill_rules.py: fill closer than %.2f um to metal breaks MFil.c\n" % LEAST_SPACE_TO_METAL)
    for layer in SPACED_LAYERS:
        layers[layer]["non-opc"]["space_to_non_fill"] = arguments.space_to_metal

with open(arguments.output, "w") as stream:
    json.dump(rules, stream, indent=2)
print("fill rules for %s written to %s" % (", ".join(layers), arguments.output))
