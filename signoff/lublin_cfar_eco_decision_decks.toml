# =============================================================================
# lublin_cfar_eco_decision_decks.toml  Full DRC of the decision ECO's layout
# =============================================================================

# The kit's main rules, extra rules and density rules on the ECO database
# after fill. Run with --only drc (make signoff-decks).
include = ["signoff/lublin_cfar_eco_decision.limits.toml", "signoff/lublin_cfar_compact.sources.toml",
           "signoff/lublin_cfar_eco_decision.eco.toml"]
design  = "design_eco_decision.json"
patience = 3

[files]
synth = "build/eco_decision/synth/lublin_cfar.v"
def   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/eco_decision/6_final.def"
gds   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/eco_decision/6_final.gds"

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
