# =============================================================================
# resize.tcl  Ties and port buffers ahead of placement repair
# =============================================================================

set hooks [file dirname [info script]]
source [file join $hooks ties.tcl]
source [file join $hooks port_buffers.tcl]
