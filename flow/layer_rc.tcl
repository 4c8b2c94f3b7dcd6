# =============================================================================
# layer_rc.tcl  Wire estimates of the one compact die
# =============================================================================

# Sign-off times the slow corner on its extraction with the capacitance
# scaled by 1.12, and the fast corner with 0.88, while the platform's layer
# values are nominal. On the first layout of the one die, paths from the
# line-store read registers with slews over 1 ns lost 0.33 ns from the
# flow's estimate to sign-off, so every corner's estimate takes sign-off's
# scale here.

source $::env(PLATFORM_DIR)/setRC.tcl

set scales [list slow $::env(LAYER_CAP_SCALE_SLOW) fast $::env(LAYER_CAP_SCALE_FAST)]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $settings] \n]
close $settings

foreach {corner scale} $scales {
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    }
    {*}$words -corner $corner
  }
}
