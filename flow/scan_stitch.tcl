# =============================================================================
# scan_stitch.tcl  Scan chains by location and scan enable tree
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set core_chains  {0 1 2 3 4 5 6 7}
set ring_chains  {8}
set first_stage_pattern {*.first_stage*}

# =============================================================================
# Procedures
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Removes a driver and the buffers and ties behind it that drive nothing else
proc remove_driver {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend inputs [$input getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_driver $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Serpentine through one band, starting and ending on the west side
proc serpentine {units band_height band_width start_from_top} {
  set count [llength $units]
  set rows [expr {max(1, round(sqrt($count * $band_height / (2.0 * $band_width))))}]
  set rows [expr {2 * int(ceil($rows / 2.0))}]
  set units [lsort -real -index 2 $units]
  if {$start_from_top} {
    set units [lreverse $units]
  }
  set ordered {}
  set per_row [expr {int(ceil(double($count) / $rows))}]
  for {set row 0} {$row < $rows} {incr row} {
    set slice [lrange $units [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set slice [lsort -real -index 1 $slice]
    if {$row % 2 == 1} {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# =============================================================================
# Registers by clock
# =============================================================================

set registers [dict create]
set root_cache [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $root_cache $key]} {
    dict set root_cache $key [clock_root $clock_net]
  }
  set root [dict get $root_cache $key]
  if {$root ni {clk ring_clk}} {
    utl::error FLW 931 "[$inst getName] is clocked from '$root', neither clk nor ring_clk."
  }
  dict lappend registers $root $inst
}

# Synchronizer pairs
# A first stage is stitched just ahead of its own second stage, so its
# output reaches no other cell and never a scan output.
proc chain_units {insts pattern} {
  set second_of [dict create]
  set taken [dict create]
  foreach inst $insts {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set next ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      utl::error FLW 932 "Synchronizer stage [$inst getName] drives no second stage."
    }
    dict set second_of [$inst getName] $next
    dict set taken [$next getName] 1
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $second_of $name]} {
      lappend members [dict get $second_of $name]
    }
    lassign [centre $inst] x y
    lappend units [list $members $x $y]
  }
  return $units
}

# =============================================================================
# Order the chains
# =============================================================================

set die_width [[$block getDieArea] dx]

proc port_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  return $y
}

proc build_chains {units chains width} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }

  # Bands of equal register count, lowest band to the lowest scan input
  set units [lsort -real -index 2 $units]
  set by_height {}
  foreach chain $chains {
    lappend by_height [list $chain [port_height "scan_in\[$chain\]"]]
  }
  set by_height [lsort -real -index 1 $by_height]

  set result [dict create]
  set band_count [llength $chains]
  set index 0
  for {set band 0} {$band < $band_count} {incr band} {
    lassign [lindex $by_height $band] chain pin_y
    set target [expr {round(double($total) * ($band + 1) / $band_count)}]
    set members {}
    set filled [expr {round(double($total) * $band / $band_count)}]
    while {$index < [llength $units] && $filled < $target} {
      set unit [lindex $units $index]
      lappend members $unit
      incr filled [llength [lindex $unit 0]]
      incr index
    }
    set lower [lindex $members 0 2]
    set upper [lindex $members end 2]
    set top_first [expr {$pin_y > ($lower + $upper) / 2}]
    set ordered {}
    foreach unit [serpentine $members [expr {max(1, $upper - $lower)}] $width $top_first] {
      lappend ordered {*}[lindex $unit 0]
    }
    dict set result $chain $ordered
  }
  return $result
}

set chains [dict merge \
  [build_chains [chain_units [dict get $registers clk] $first_stage_pattern] $core_chains $die_width] \
  [build_chains [chain_units [dict get $registers ring_clk] $first_stage_pattern] $ring_chains $die_width]]

# A chain ends on a flip-flop with a reset, outside any synchronizer, so
# that its scan output is known once the reset has acted.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc may_end_chain {inst} {
  return [expr {[has_reset $inst] && ![string match *_stage* [$inst getName]]}]
}

dict for {chain members} $chains {
  if {[may_end_chain [lindex $members end]]} {
    continue
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {[may_end_chain $inst]} {
      set members [lreplace $members $index $index]
      lappend members $inst
      dict set chains $chain $members
      break
    }
  }
}

# =============================================================================
# Stitch
# =============================================================================

set scan_enable_loads {}
dict for {chain members} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Chain input, through the port buffer if there is one
  set net [$scan_in getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    }
  }

  foreach inst $members {
    [$inst findITerm SCD] connect $net
    lappend scan_enable_loads [$inst findITerm SCE]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # Chain output replaces the tie-low of the RTL
  set output_net [$scan_out getNet]
  set driver [driver_of $output_net]
  if {$driver ne "NULL"} {
    remove_driver $driver
  }
  set last [lindex $members end]
  [$last findITerm Q] disconnect
  foreach iterm [$net getITerms] {
    $iterm connect $output_net
  }
  [$last findITerm Q] connect $output_net
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en is a constant under the functional constraints that the flow
# runs with, so timing repair would not build its tree. It is buffered
# here, eight loads a buffer, which is the library's fanout limit, with each
# buffer at the centre of its loads.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_enable_loads $iterm
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Moves a point out of any macro, across its nearer horizontal edge
proc clear_of_macros {x y boxes margin} {
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $margin}]
      } else {
        set y [expr {[$box yMax] + $margin}]
      }
    }
  }
  return [list $x $y]
}

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $loads $half end] $fanout]]
}

set fanout 8
set buffer_master [$db findMaster sg13g2_buf_4]
set loads {}
foreach iterm $scan_enable_loads {
  lassign [centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}

set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  incr level
  set next {}
  set index 0
  foreach cluster [split_loads $loads $fanout] {
    set name "scan_enable_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $cluster]
    lassign [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}] $macro_boxes [expr {10 * $dbu}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set loads $next
}
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $scan_en_net
}

# =============================================================================
# Report
# =============================================================================

set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set order_file  [file join $::env(REPORTS_DIR) scan_chains.txt]
set report [open $report_file w]
set order  [open $order_file w]
puts $report [format "%-6s %-9s %-12s %-12s %7s %10s" chain clock scan_in scan_out length wire_mm]
dict for {chain members} $chains {
  set clock [expr {$chain in $ring_chains ? "ring_clk" : "clk"}]
  set wire 0
  lassign [centre [lindex $members 0]] last_x last_y
  foreach inst $members {
    lassign [centre $inst] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    puts $order "$chain [$inst getName]"
  }
  puts $report [format "%-6s %-9s %-12s %-12s %7d %10.2f" $chain $clock "scan_in\[$chain\]" \
    "scan_out\[$chain\]" [llength $members] [expr {$wire / 1000.0 / $dbu}]]
}
puts $report "scan_en tree: $buffers buffers in $level levels"
close $report
close $order
puts "Scan chains written to $report_file"
