# =============================================================================
# lublin_cfar_compact_decks.toml  The kit's full DRC on the compact layout: the main
#                         rules, the extra rules and the density rules after
#                         fill. Run with --only drc (make signoff-decks).
# =============================================================================

include = ["signoff/lublin_cfar_compact.limits.toml", "signoff/lublin_cfar_compact.sources.toml",
           "signoff/lublin_cfar.block.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lublin_cfar.v"
def   = "build/flow_compact/results/ihp-sg13g2/lublin_cfar/compact/6_final.def"
gds   = "build/flow_compact/results/ihp-sg13g2/lublin_cfar/compact/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/lublin_cfar_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lublin_cfar_shift.sdc"]

[decks]
extra_rules = true
density     = true
