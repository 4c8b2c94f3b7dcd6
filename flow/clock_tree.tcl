# =============================================================================
# clock_tree.tcl  Port budgets and timing repair on the built tree
# =============================================================================

# =============================================================================
# Port budgets
# =============================================================================

# The port delays count from the mean clock arrival once the tree stands,
# so the constraints are read again. The flow has dropped SDC_FILE by this
# step, hence a name of its own.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# SRAM clocks
# =============================================================================

# A macro's read data are registered next to it, and the read path has
# about 1 ns in hand at the slow corner, so the macro's clock must not come
# later than that of any of its read registers.
set block [ord::get_db_block]

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers whose data input a macro output drives, directly or through
# one buffer or gate
proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![$master isSequential] && ![$master isBlock]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          lappend registers [[$load getInst] getName]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

# Time by which the earliest read register's clock follows the macro's,
# the least over the corners
proc macro_lead {macro} {
  set lead ""
  foreach corner $::env(CORNERS) {
    set arrivals {}
    foreach name [read_registers $macro] {
      set arrival [clock_arrival "$name/CLK" $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set macro_clock [clock_arrival "[$macro getName]/A_CLK" $corner]
    if {$macro_clock eq "" || [llength $arrivals] == 0} {
      continue
    }
    set gap [expr {[tcl::mathfunc::min {*}$arrivals] - $macro_clock}]
    if {$lead eq "" || $gap < $lead} {
      set lead $gap
    }
  }
  return $lead
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net of the same polarity higher up a macro's clock branch that has
# room under the fanout limit and a driver within SRAM_CLOCK_REACH of the
# clock pin, or none
proc higher_net {pin} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set reach [expr {$::env(SRAM_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set net [$pin getNet]
  set inverted 0
  while {[set driver [driver_of $net]] ne ""} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || [set upper [driver_of $net]] eq ""} {
      return ""
    }
    set box [[$upper getInst] getBBox]
    if {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y) > $reach} {
      return ""
    }
    if {!$inverted && [loads_of $net] < $::env(CTS_CLUSTER_SIZE)} {
      return $net
    }
  }
  return ""
}

# A macro that leads its read registers by less than SRAM_CLOCK_LEAD is
# hung higher up its branch, one net at a time, since routing moves the
# leads by some tens of picoseconds. A tree cell left without a load is
# removed. Macros that share a branch load each other's nets, so the pass
# is repeated while it moves any.
estimate_parasitics -placement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved 1
for {set pass 1} {$pass <= 3 && $moved} {incr pass} {
  set moved 0
  foreach macro $macros {
    set pin [$macro findITerm A_CLK]
    set first [macro_lead $macro]
    set lead $first
    while {$lead ne "" && $lead < $::env(SRAM_CLOCK_LEAD)} {
      set target [higher_net $pin]
      if {$target eq ""} {
        utl::warn FLW 951 "[$macro getName] leads its read registers by only [format %.3f $lead] ns,\
          and no net up its branch serves."
        break
      }
      set moved 1
      set old [$pin getNet]
      $pin disconnect
      $pin connect $target
      while {[loads_of $old] == 0 && [set driver [driver_of $old]] ne ""} {
        set cell [$driver getInst]
        set next ""
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old
        if {$next eq ""} {
          break
        }
        set old $next
      }
      estimate_parasitics -placement
      set lead [macro_lead $macro]
      puts [format "SRAM clocks: %s moved up to %s, it led by %.3f ns, now by %.3f ns" \
        [$macro getName] [$target getName] $first $lead]
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set report [open [file join $::env(REPORTS_DIR) 4_macro_clocks.rpt] w]
puts $report [format "%-52s %8s %5s" macro lead_ns regs]
foreach macro $macros {
  puts $report [format "%-52s %8.3f %5d" [$macro getName] [macro_lead $macro] \
    [llength [read_registers $macro]]]
}
close $report

report_worst_slack -max
report_worst_slack -min
report_tns
