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

import json
import sys

KEPT_FREE = ["TopMetal2"]
SIZES = {
    "upright": ([2.0, 1.0, 1.0], [5.0, 2.0, 1.0]),
    "across": ([5.0, 2.0, 1.0], [2.0, 1.0, 1.0]),
}
SHAPES = {"Metal1": "upright", "Metal2": "across", "Metal3": "upright", "Metal4": "across", "Metal5": "upright"}
SPACE_TO_FILL = 0.45

rules = json.load(open(sys.argv[1]))
layers = rules["layers"]
for layer in KEPT_FREE + list(SHAPES):
    if layer not in layers:
        sys.exit("fill_rules.py: %s has no rule for %s" % (sys.argv[1], layer))
for layer in KEPT_FREE:
    del layers[layer]
for layer, shape in SHAPES.items():
    widths, heights = SIZES[shape]
    layers[layer]["non-opc"]["width"] = widths
    layers[layer]["non-opc"]["height"] = heights
    layers[layer]["non-opc"]["space_to_fill"] = SPACE_TO_FILL

with open(sys.argv[2], "w") as stream:
    json.dump(rules, stream, indent=2)
print("fill rules for %s written to %s" % (", ".join(layers), sys.argv[2]))
