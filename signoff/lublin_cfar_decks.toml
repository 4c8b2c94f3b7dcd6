# =============================================================================
# lublin_cfar_decks.toml  The kit's full DRC on the final layout: the main
#                         rules, the extra rules and the density rules after
#                         fill. Run with --only drc (make signoff-decks).
# =============================================================================

include = ["signoff/lublin_cfar.limits.toml", "signoff/lublin_cfar.sources.toml",
           "signoff/lublin_cfar.block.toml"]
design  = "design.json"
patience = 3

[decks]
extra_rules = true
density     = true
