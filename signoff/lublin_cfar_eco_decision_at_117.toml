# =============================================================================
# lublin_cfar_eco_decision_at_117.toml  Decision ECO at 117.5 MHz
# =============================================================================

# The ECO database of signoff/lublin_cfar_eco_decision.toml, timed with the
# 117.5 MHz constraints. Every file is that of the 135 MHz configuration,
# and nothing is built for this run.
include = ["signoff/lublin_cfar_eco_decision_at_117.limits.toml", "signoff/lublin_cfar_compact.sources.toml",
           "signoff/lublin_cfar_eco_decision.eco.toml"]
design  = "design_eco_decision_at_117.json"
patience = 3

[files]
synth = "build/eco_decision/synth/lublin_cfar.v"
def   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/eco_decision/6_final.def"
gds   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/eco_decision/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/lublin_cfar_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lublin_cfar_shift.sdc"]

# Decks

# The extra rules and the density rules run once for the ECO database, in
# signoff/lublin_cfar_eco_decision_decks.toml.
[decks]
extra_rules = false
