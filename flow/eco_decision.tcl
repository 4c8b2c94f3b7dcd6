# =============================================================================
# eco_decision.tcl  Decision ECO on the routed one-die database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db  $::env(ECO_DATABASE)
read_sdc $::env(ECO_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set stage_dir $::env(RESULTS_DIR)

# Net of a Verilog name, as the database keeps it
proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc eco_report {title} {
  global eco_decision_net
  puts "ECO: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set register [get_cells -of_objects [get_pins -of_objects [get_nets $eco_decision_net] -filter "direction == input"]]
  report_checks -path_delay max -through [get_nets $eco_decision_net] -format full_clock_expanded -digits 3
  report_checks -path_delay min -to [get_pins -of_objects $register -filter "direction == input"] \
    -corner fast -group_path_count 3 -digits 3
}

# =============================================================================
# Start
# =============================================================================

# Fill cells come out only around the old comparator, where the new cells
# are placed, so that the rest keep their names and places. Metal fill comes
# out everywhere: the router counts it as fixed, and it would shut in the
# pins of every new cell. The flow's fill stage puts it back.
set window_margin 4000
set window {}
foreach name $eco_removed {
  set box [[$block findInst $name] getBBox]
  if {$window eq {}} {
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $window x0 y0 x1 y1
  set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $window x0 y0 x1 y1
set x0 [expr {$x0 - $window_margin}]
set y0 [expr {$y0 - $window_margin}]
set x1 [expr {$x1 + $window_margin}]
set y1 [expr {$y1 + $window_margin}]
set fill_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    odb::dbInst_destroy $inst
    incr fill_cells
  }
}
puts [format "ECO: %d fill cells removed in %.2f %.2f %.2f %.2f" $fill_cells \
  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]

set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}
puts "ECO: $metal_fill metal fill shapes removed"
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

estimate_parasitics -placement
eco_report "release 1.5 before the edits, placement estimates"

# =============================================================================
# Edits
# =============================================================================

# Nets that lose or gain a pin; their wires are drawn again
set touched [dict create]
set sites_x {}
set sites_y {}

foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "ECO cell $name is not in the database."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
  set box [$inst getBBox]
  lappend sites_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend sites_y [expr {([$box yMin] + [$box yMax]) / 2}]
  odb::dbInst_destroy $inst
}

# The old comparator's own nets go with it
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# New cells start at the middle of the removed cone, and legalization
# spreads them.
set center_x [expr {int([tcl::mathop::+ {*}$sites_x] / [llength $sites_x])}]
set center_y [expr {int([tcl::mathop::+ {*}$sites_y] / [llength $sites_y])}]
set added {}
foreach entry $eco_added {
  lassign $entry name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 972 "No master $master_name for $name."
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    set net [eco_net $block $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_decision_* $net_name]} {
        utl::error FLW 973 "Net $net_name of $name is not in the database."
      }
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  lappend added $inst
}
global_connect

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 974 "Net $name has $drivers drivers after the edits."
  }
}
puts "ECO: [llength $eco_removed] cells removed, [llength $added] added, [dict size $touched] nets touched"

# =============================================================================
# Legalization
# =============================================================================

# Every cell of release 1.5 is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
    puts "ECO: moved or changed $name"
  }
}
if {$moved > 0} {
  utl::error FLW 975 "$moved cells of release 1.5 moved or changed in legalization."
}
foreach inst $added {
  set location [$inst getLocation]
  puts [format "ECO cell %-20s %-16s at %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

estimate_parasitics -placement
eco_report "after the edits, placement estimates"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $stage_dir/eco_1_edits.odb

# =============================================================================
# Global route
# =============================================================================

# Only the touched nets lose their wires. Every other net keeps its
# detailed wires.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_decision.rpt

estimate_parasitics -global_routing
eco_report "after the incremental global route"
write_db $stage_dir/eco_2_grt.odb

set touched_file [open $stage_dir/eco_touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# =============================================================================
# Detailed route and antennas
# =============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/eco_decision_route_drc.rpt -verbose 1
write_db $stage_dir/eco_3_route.odb

# Rerouted nets can break the antenna rule again, so repair and route are
# repeated until the check is clean.
set round 0
while {[set violations [check_antennas]] > 0} {
  incr round
  puts "ECO: antenna round $round, $violations nets over the limit"
  if {$round > 3} {
    utl::error FLW 976 "Antenna violations remain after three rounds of repair."
  }
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_decision_route_drc.rpt -verbose 1
}
puts "ECO: antennas clean after $round rounds of repair"
check_antennas -report_file $::env(REPORTS_DIR)/eco_decision_antennas.log
write_db $stage_dir/eco_4_antenna.odb

# =============================================================================
# Fill
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set diodes 0
set new_cells 0
set new_fill 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] isFiller]} {
    incr new_fill
  } else {
    incr new_cells
    if {[string match *antenna* [[$inst getMaster] getName]]} {
      incr diodes
    }
  }
}
puts "ECO: $new_cells cells added, $diodes of them antenna diodes, and $new_fill fill cells"

# The flow's own fill stage puts the metal fill back.
write_db  $stage_dir/5_route.odb
write_sdc -no_timestamp $stage_dir/5_route.sdc
