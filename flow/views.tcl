# =============================================================================
# views.tcl  Hand-off views of the routed block
# =============================================================================

if {[info exists ::env(VIEW_MODE_SDC)]} {

  # ===========================================================================
  # Constraints of a mode
  # ===========================================================================

  # The port budgets are resolved against the clock arrival of this layout
  # at the slow and fast corners, as the flow does for its own constraints.
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db   $::env(VIEW_DATABASE)
  read_spef $::env(VIEW_SPEF)

  set ::clock_tree_built 1
  source $::env(VIEW_MODE_SDC)
  write_sdc -no_timestamp $::env(VIEW_SDC_OUTPUT)

} else {

  # ===========================================================================
  # Timing model of one corner
  # ===========================================================================

  # One corner is loaded in each session. With several loaded, the fast
  # model takes the slow corner's clock-to-output and hides hold misses at
  # the top.
  set corner $::env(VIEW_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(VIEW_DATABASE)

  # The constraints carry no set_driving_cell, which would add the clock
  # port's driver to every arc of the model.
  read_sdc  $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]

  # The model holds the tree's own latency, and the chip adds its own source.
  set_clock_latency -source 0 [all_clocks]

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIBERTY)

  # ===========================================================================
  # Abstract and netlist with supply pins
  # ===========================================================================

  if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  }

  if {[info exists ::env(VIEW_SUPPLY_NETLIST)] && $::env(VIEW_SUPPLY_NETLIST) ne ""} {
    write_verilog -include_pwr_gnd $::env(VIEW_SUPPLY_NETLIST)
  }
}
