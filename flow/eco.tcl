# =============================================================================
# eco.tcl  Timing repair and reroute on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db  $::env(ECO_DATABASE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# =============================================================================
# Parasitics
# =============================================================================

# Extraction of the routed wires, read back for timing
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  read_spef $spef
}

# Sign-off writes one SPEF for each corner, named after the corner's
# Liberty files (slow_1p08V_125C.spef). Without them the wires are extracted
# here with the kit's nominal rules, which sign-off scales by 1.12 at the
# slow corner and by 0.88 at the fast one.
define_process_corner -ext_model_index 0 X
set spef_folder [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
if {$spef_folder ne ""} {
  foreach corner $::env(CORNERS) {
    set files [glob -nocomplain [file join $spef_folder ${corner}_*.spef]]
    if {[llength $files] != 1} {
      utl::error FLW 961 "Expected one SPEF for corner $corner in $spef_folder, found [llength $files]."
    }
    read_spef -corner $corner [lindex $files 0]
  }
} else {
  extract_wires 6_0_eco_before
}

puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# =============================================================================
# Repair
# =============================================================================

# Every cell keeps its master and place unless repair changes it
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Only failing ends are repaired. The flow's own repair would also resize
# cells on paths that meet, for area, and its hold margin would pad a
# hundred ends that meet, so either would reroute thousands of nets.
# ECO_SETUP_ARGS holds the router's options that keep setup repair to the
# failing paths.
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin 0 {*}$::env(ECO_SETUP_ARGS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added   0
set changed 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  incr kept
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "ECO: $added cells added, $changed resized or moved, [expr {[dict size $before] - $kept}] removed"

# =============================================================================
# Reroute
# =============================================================================

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =============================================================================
# Result
# =============================================================================

extract_wires 6_0_eco_after
puts "ECO: after repair, with the new wires extracted"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
