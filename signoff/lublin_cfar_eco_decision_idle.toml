# =============================================================================
# lublin_cfar_eco_decision_idle.toml  Idle power of the ECO at 135 MHz
# =============================================================================

include = ["signoff/lublin_cfar_eco_decision.toml"]
name    = "lublin_cfar_eco_decision_idle"

# The stalls run ends with 2,500 cycles in which the block is configured and
# the stream idle, its last record gone. The run and its window are those of
# the one die at 135 MHz.
[power]
workload = "test=stalls"
from_ns  = 593000
to_ns    = 609000
