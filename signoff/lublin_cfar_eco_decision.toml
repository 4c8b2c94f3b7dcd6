# =============================================================================
# lublin_cfar_eco_decision.toml  Decision ECO on the one die at 135 MHz
# =============================================================================

# Release 1.6: the decision rule of the patched RTL copy, made as an ECO on
# the routed database of release 1.5. The same ECO database is signed off at
# 117.5 MHz by signoff/lublin_cfar_eco_decision_at_117.toml, which builds
# nothing.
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

# Decks

# The extra rules and the density rules run once for the ECO database, in
# signoff/lublin_cfar_eco_decision_decks.toml.
[decks]
extra_rules = false
