# =============================================================================
# lublin_cfar.toml  Sign-off configuration of the SG13G2 block
# =============================================================================

include = "signoff/lublin_cfar.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lublin_cfar.v"
def   = "build/flow/results/ihp-sg13g2/lublin_cfar/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/lublin_cfar/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/lublin_cfar_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lublin_cfar_shift.sdc"]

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
