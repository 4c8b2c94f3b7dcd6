# =============================================================================
# resize_compact.tcl  Placement repair hooks of the compact outline
# =============================================================================

# The read-data registers move first, so that the read gates then move to
# the centre of the registers where they stand.
set hooks [file dirname [info script]]
source [file join $hooks read_registers.tcl]
source [file join $hooks resize.tcl]
