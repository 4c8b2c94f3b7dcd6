# =============================================================================
# lublin_cfar_compact_135_at_117.toml  The one compact die at 117.5 MHz
# =============================================================================

# The routed database of the 135 MHz compact layout, timed with the
# 117.5 MHz constraints. Every file is that of
# signoff/lublin_cfar_compact_135.toml, and nothing is built for this run.
include = ["signoff/lublin_cfar_compact_135_at_117.limits.toml", "signoff/lublin_cfar_compact.sources.toml",
           "signoff/lublin_cfar.block.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lublin_cfar.v"
def   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135/6_final.def"
gds   = "build/flow_compact_135/results/ihp-sg13g2/lublin_cfar/compact_135/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["flow/constraints/lublin_cfar_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/lublin_cfar_shift.sdc"]

# Decks

# The extra rules and the density rules run once for the one die, in
# signoff/lublin_cfar_compact_135_decks.toml.
[decks]
extra_rules = false
