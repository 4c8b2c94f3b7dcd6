# =============================================================================
# lublin_cfar_compact_135.toml  Sign-off of the one compact die at 135 MHz
# =============================================================================

# The one die is laid out at 135 MHz in the compact outline. The same
# routed database is signed off at 117.5 MHz by
# signoff/lublin_cfar_compact_135_at_117.toml, which builds nothing.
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

# Decks

# The extra rules and the density rules run once for the one die, in
# signoff/lublin_cfar_compact_135_decks.toml.
[decks]
extra_rules = false
