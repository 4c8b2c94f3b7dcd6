# =============================================================================
# lublin_cfar_compact_135_decks.toml  The kit's full DRC on the one compact
#                         die: the main rules, the extra rules and the density
#                         rules after fill. Run with --only drc (make
#                         signoff-decks).
# =============================================================================

include = ["signoff/lublin_cfar_compact_135.limits.toml", "signoff/lublin_cfar_compact.sources.toml",
           "signoff/lublin_cfar.block.toml"]
design  = "design_135.json"
patience = 3

[files]
synth = "build/synth/lublin_cfar.v"
def   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135/6_final.def"
gds   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/lublin_cfar_func_135.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lublin_cfar_shift.sdc"]

[decks]
extra_rules = true
density     = true
