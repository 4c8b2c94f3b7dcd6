# =============================================================================
# clock_report.tcl  Insertion delay, skew, SRAM clock order and gates
# =============================================================================
#
# openroad -no_init -exit scripts/clock_report.tcl, with the environment:
#   CLOCK_DEF     routed DEF
#   CLOCK_SPEF    its parasitics
#   CLOCK_CORNER  slow, typ or fast
#   CLOCK_REPORT  output file
#   CLOCK_MACRO_DELAY  optional extra latency on the macro clock pins, ns,
#                      to see the order check fail

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CLOCK_CORNER)
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# =============================================================================
# Design
# =============================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_$suffix($corner).lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_MACRO_DELAY)]} {
  foreach pin [get_pins -hierarchical */A_CLK] {
    set_clock_latency -source $::env(CLOCK_MACRO_DELAY) $pin
  }
}

# =============================================================================
# Register arrivals by clock
# =============================================================================

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-9s %-6s %8s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns]
set failures 0

proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no $kind arrival at [get_full_name $pin]"
  }
  return $value
}

foreach clock {clk ring_clk} {
  set low  1e9
  set high -1e9
  set sum  0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || \
        [string match *slgcp* [get_property $cell ref_name]]} {
      continue
    }
    set early [arrival $pin min]
    set late  [arrival $pin max]
    set low   [expr {min($low, $early)}]
    set high  [expr {max($high, $late)}]
    set sum   [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    puts $report "$clock: no register clock pins found"
    incr failures
    continue
  }
  if {$high <= 0.0} {
    puts $report "$clock: no insertion delay, the clock is not propagated through a tree"
    incr failures
  }
  puts $report [format "%-9s %-6s %8d %8.3f %8.3f %8.3f %8.3f" $clock $corner $count $low \
    [expr {$sum / $count}] $high [expr {$high - $low}]]
}

# =============================================================================
# SRAM clock order
# =============================================================================

# Each macro's clock must arrive no later than the clock of the registers
# that take its read data, or the read path loses the difference.
puts $report ""
puts $report [format "%-60s %8s %8s %8s %9s %8s" macro clock_ns reg_min margin net_um slew_ns]
foreach inst [get_cells -hierarchical *u_macro] {
  if {[get_property $inst ref_name] ni $macros} {
    continue
  }
  set name [get_full_name $inst]
  set macro_clock [arrival [get_pins $name/A_CLK] max]
  set earliest 1e9
  foreach output [get_pins $name/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
      if {$clock_pin ne ""} {
        set earliest [expr {min($earliest, [arrival $clock_pin min])}]
      }
    }
  }
  if {$earliest == 1e9} {
    puts $report "$name: no read-data register found"
    incr failures
    continue
  }
  set margin [expr {$earliest - $macro_clock}]

  # Routed length and slew of the net at the macro's clock pin
  set clock_net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $name/A_CLK]]]]
  if {$clock_net eq "NULL" || [$clock_net getWire] eq "NULL"} {
    puts $report "$name: clock net has no routed wire"
    incr failures
    continue
  }
  utl::redirectStringBegin
  report_wire_length -net [$clock_net getName] -detailed_route
  set text [utl::redirectStringEnd]
  if {![regexp {detailed route wire length: ([0-9.]+)um} $text -> length]} {
    error "no routed length of [$clock_net getName]: $text"
  }
  set slew [get_property [get_pins $name/A_CLK] slew_max_rise]
  if {$slew eq "" || ![string is double $slew]} {
    error "no slew at $name/A_CLK"
  }
  puts $report [format "%-60s %8.3f %8.3f %8.3f %9.1f %8.3f" $name $macro_clock $earliest $margin $length $slew]
  if {$margin < 0.0} {
    puts $report "$name: macro clock arrives after its read-data registers"
    incr failures
  }
}

# =============================================================================
# Clock gates
# =============================================================================

# Register clock pins behind each gate, through the buffers and inverters
# of its branch. Other cells on a gated net are not followed.
proc gated_clock_pins {gate} {
  set pins {}
  set nets [get_nets -of_objects [gate_pin $gate GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[get_property $load lib_pin_name] eq "CLK"} {
        if {![string match *slgcp* $master]} {
          lappend pins $load
        }
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $pins
}

proc gate_pin {gate name} {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} {
    error "no pin $name on [get_full_name $gate]"
  }
  return $pin
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc worst_slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no $kind slack at [get_full_name $pin]"
  }
  return $value
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set gated {}
set rows {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ sg13g2_slgcp*"] {
  set name [get_full_name $gate]
  set inst [sta::sta_to_db_inst $gate]
  set pins [gated_clock_pins $gate]
  if {[llength $pins] == 0} {
    puts $report "$name: gate drives no register"
    incr failures
    continue
  }
  lassign [centre $inst] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set far 0.0
  set arrivals 0.0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    lassign [centre [sta::sta_to_db_inst $cell]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set far [expr {max($far, abs($x - $gate_x) + abs($y - $gate_y))}]
    set arrivals [expr {$arrivals + [arrival $pin max]}]
    dict set gated [get_full_name $cell] 1
  }
  set count [llength $pins]
  set offset [expr {(abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / $micron}]
  lappend rows [list $name $count $offset [expr {$far / $micron}] \
    [arrival [gate_pin $gate CLK] max] [expr {$arrivals / $count}] \
    [worst_slack [gate_pin $gate GATE] max] [worst_slack [gate_pin $gate GATE] min]]
}

puts $report ""
puts $report [format "%-60s %5s %9s %9s %8s %8s %8s %8s" gate regs centre_um far_um gate_ns regs_ns setup_ns hold_ns]
foreach row [lsort -index 0 $rows] {
  puts $report [format "%-60s %5d %9.1f %9.1f %8.3f %8.3f %8.3f %8.3f" {*}$row]
}

# Gated branches against the registers on the free tree
set sums {0.0 0.0}
set counts {0 0}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || \
      [string match *slgcp* [get_property $cell ref_name]]} {
    continue
  }
  set index [dict exists $gated [get_full_name $cell]]
  lset sums $index [expr {[lindex $sums $index] + [arrival $pin max]}]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
puts $report ""
puts $report [format "%-9s %-6s %8s %8s %8s %8s %8s %8s" clock corner gates free_regs free_ns gated_regs gated_ns worst_far]
if {[llength $rows] == 0 || [lindex $counts 0] == 0 || [lindex $counts 1] == 0} {
  puts $report "clk: no clock gate or no free register found"
  incr failures
} else {
  set worst_far [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  puts $report [format "%-9s %-6s %8d %8d %8.3f %8d %8.3f %8.1f" clk $corner [llength $rows] \
    [lindex $counts 0] [expr {[lindex $sums 0] / [lindex $counts 0]}] \
    [lindex $counts 1] [expr {[lindex $sums 1] / [lindex $counts 1]}] $worst_far]
}

puts $report ""
if {$failures} {
  puts $report "CLOCK REPORT FAIL ($failures)"
} else {
  puts $report "CLOCK REPORT PASS"
}
close $report
if {$failures} {
  exit 1
}
