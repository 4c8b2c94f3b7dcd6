# =============================================================================
# lublin_cfar_eco_decision.eco.toml  Start, keep list and faults of the ECO
# =============================================================================

# Shared by the decision ECO's sign-off at both grades. The macros, scan and
# crossings are those of signoff/lublin_cfar.block.toml. Its faults plant
# bugs in the frozen RTL, which the ECO does not simulate, so they are
# aimed here at the patched copy.

# Macros

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage"]
reason = "core reset pin, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.first_stage"]
reason = "ring reset pin, asserted and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.config_request", "u_config.config_acknowledge"]
reason = "request and acknowledge of the four-phase configuration handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_frame"]
to     = ["u_config.cfg_edge_decide", "u_config.cfg_enable", "u_config.cfg_looks", "u_config.cfg_table"]
reason = "held frame, stable from the request's rise until the synchronized acknowledge falls; copied on the synchronized request"

# Release 1.5's routed database is the start. Only the old comparator's
# cells may go, because the new rule no longer reads them. The fill cells
# that make room for the new comparator in the old one's region are not
# counted by the placement check.
[frozen]
start  = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_33093_", "_33095_", "_33100_", "_33101_", "_33102_", "_33103_", "_33104_", "_33105_",
          "_33106_", "_33107_", "_33108_", "_33109_", "_33110_", "_33111_", "_33117_", "_33168_",
          "_33169_", "_33170_", "_33171_", "_33172_", "_33173_", "_33174_", "_33175_", "_33176_",
          "_33177_", "_33178_", "_33179_", "_33180_", "_33181_", "_33182_", "_33183_", "_33184_",
          "_33185_", "_33186_", "_33187_", "_33188_", "_33189_", "_33190_"]
reason = "the old comparator, which no path of the new rule reads, is swept by the decision ECO"

# Faults

# The old rule, put back into the patched copy, must fail the copy's bench
# on the band cases. The scenes run's case files are copied for it, since a
# project copy leaves out large built files. The lane schedule bugs of the frozen design are planted
# in the copy, where one RTL assertion stops each in every run.
[[fault]]
patch = "eco/faults/old_decision_rule.patch"
fails = "bench"
needs = ["build/eco_decision/src/tests/cases/scenes_pixels.hex",
         "build/eco_decision/src/tests/cases/scenes_records.hex"]

[[fault]]
patch = "eco/faults/lane_results_collide.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/lane_entry_meets_return.patch"
fails = "bench"

# Size of the ECO

# The estimates of the specification, section 12.3: the cone plan's 38
# cells out and 34 in, up to six antenna diodes, and the rerouted nets of the
# plan (37 swept, 33 new, 39 that lose or gain a pin) with the trial round's
# neighbours. No cell of release 1.5 moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 38

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 120
