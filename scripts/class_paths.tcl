# =============================================================================
# class_paths.tcl  Worst setup paths of a routed block, one per endpoint
# =============================================================================

# Times a routed DEF at the slow corner on given parasitics and
# constraints, without any repair, and writes the worst path of each of the
# CLASS_PATHS_COUNT worst endpoints of clk as JSON, for class_slack.py.

proc parameter {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach library [parameter CLASS_PATHS_LIBERTY] {
  read_liberty $library
}
foreach lef [parameter CLASS_PATHS_LEFS] {
  read_lef $lef
}
read_def [parameter CLASS_PATHS_DEF]
read_spef [parameter CLASS_PATHS_SPEF]

set ::clock_tree_built 1
read_sdc [parameter CLASS_PATHS_SDC]

set period [get_property [get_clocks clk] period]
if {abs($period - [parameter CLASS_PATHS_PERIOD]) > 0.0005} {
  error "clk has a period of $period ns, $::env(CLASS_PATHS_PERIOD) ns expected"
}

# Recovery and removal paths fall in their own group and are left out
report_checks -path_delay max -group_path_count [parameter CLASS_PATHS_COUNT] -endpoint_path_count 1 \
  -path_group clk -format json > [parameter CLASS_PATHS_OUTPUT]
report_worst_slack -max
