# =============================================================================
# lublin_cfar_compact.toml  Sign-off configuration of the compact outline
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

# Decks

# The kit's extra rules and the density rules run in their own configuration,
# signoff/lublin_cfar_decks.toml (over an hour on this die), as a release of
# over 10,000 cells leaves the extra rules out as well.
[decks]
extra_rules = false
