# =============================================================================
# lublin_cfar_compact_135_idle.toml  Idle power of the one compact die
#                                   at 135 MHz
# =============================================================================

include = ["signoff/lublin_cfar_compact_135.toml"]
name    = "lublin_cfar_compact_135_idle"

# The stalls run ends with 2,500 cycles in which the block is configured and
# the stream idle, its last record gone. In sign-off's simulation the run
# lasts 609,878 ns at 7.407 ns, and the window leaves 200 cycles clear at
# the start of the idle time and 100 at its end.
[power]
workload = "test=stalls"
from_ns  = 593000
to_ns    = 609000
