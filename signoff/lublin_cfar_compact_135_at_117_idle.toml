# =============================================================================
# lublin_cfar_compact_135_at_117_idle.toml  Idle power of the one compact die at
#                                       117.5 MHz
# =============================================================================

include = ["signoff/lublin_cfar_compact_135_at_117.toml"]
name    = "lublin_cfar_compact_135_at_117_idle"

# The stalls run ends with 2,500 cycles in which the block is configured and
# the stream idle, its last record gone. In sign-off's simulation the run
# lasts 88,834 cycles (755,986 ns) at 8.51 ns, and the window leaves 200 cycles clear at the start of the idle
# time and 100 at its end.
[power]
workload = "test=stalls"
from_ns  = 736500
to_ns    = 755000
