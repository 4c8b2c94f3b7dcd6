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
# later than that of any of its read registers. The latency target of the
# macro pins gives that lead; here it is measured at every corner.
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

# =============================================================================
# Report
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set report [open [file join $::env(REPORTS_DIR) 4_macro_clocks.rpt] w]
puts $report [format "%-52s %8s %5s" macro lead_ns regs]
foreach macro $macros {
  set lead [macro_lead $macro]
  if {$lead eq ""} {
    utl::error FLW 952 "No clock arrival found at [$macro getName] or its read registers."
  }
  puts $report [format "%-52s %8.3f %5d" [$macro getName] $lead [llength [read_registers $macro]]]
  if {$lead < $::env(SRAM_CLOCK_LEAD)} {
    utl::warn FLW 951 "[$macro getName] leads its read registers by only $lead ns."
  }
}
close $report

report_worst_slack -max
report_worst_slack -min
report_tns
