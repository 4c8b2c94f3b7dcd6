# =============================================================================
# lublin_cfar_compact_idle.toml  Idle power of the compact outline
# =============================================================================

include = ["signoff/lublin_cfar_compact.toml"]
name    = "lublin_cfar_compact_idle"

# The stalls run ends with 2,500 cycles in which the block is configured and
# the stream idle, its last record gone. In sign-off's simulation the run
# lasts 88,834 cycles (755,986 ns), and the window leaves 200 cycles clear
# at the start of the idle time and 100 at its end.
[power]
workload = "test=stalls"
from_ns  = 736500
to_ns    = 755000
