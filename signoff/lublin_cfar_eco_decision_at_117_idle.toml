# =============================================================================
# lublin_cfar_eco_decision_at_117_idle.toml  Idle power of the ECO at 117.5 MHz
# =============================================================================

include = ["signoff/lublin_cfar_eco_decision_at_117.toml"]
name    = "lublin_cfar_eco_decision_at_117_idle"

# The stalls run and its window are those of the one die at 117.5 MHz.
[power]
workload = "test=stalls"
from_ns  = 736500
to_ns    = 755000
