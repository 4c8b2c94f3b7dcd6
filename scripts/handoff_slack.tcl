# =============================================================================
# handoff_slack.tcl  Worst slack of the handed netlist, SPEF and SDC
# =============================================================================

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc  $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# Drivers without parasitics, and those of them that have a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation report"
}
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr loaded
  }
}

set result [open $::env(CHECK_RESULT) w]
puts $result "setup\t[format %.4f [worst_slack -max]]"
puts $result "hold\t[format %.4f [worst_slack -min]]"
puts $result "unannotated\t$unannotated"
puts $result "unannotated_loaded\t$loaded"
close $result

report_checks -path_delay max -format full_clock_expanded -digits 4 > $::env(CHECK_RESULT).setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $::env(CHECK_RESULT).hold.rpt
