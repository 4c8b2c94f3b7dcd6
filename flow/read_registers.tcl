# =============================================================================
# read_registers.tcl  Read-data registers beside their macro pins
# =============================================================================

# Global placement pulls a read-data register towards the logic that it
# feeds, and in the compact outline left registers of line store 0 and the
# column-sum window macro up to 208 um from their pins. The SRAM read path
# has about 1 ns after the access, so each register that stands further
# from its pin than the reach is moved back into a box in front of the pin
# before the legalizer runs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set span  [expr {round($::env(READ_REGISTER_SPAN) * $dbu)}]
set depth [expr {round($::env(READ_REGISTER_DEPTH) * $dbu)}]
set halo  [expr {round(6.0 * $dbu)}]
set mouth [expr {round($::env(READ_REGISTER_MARGIN) * $dbu)}]

set moved 0
set kept 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The pins face north or south, and the box lies on that side
    if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set lower [expr {[$macro_box yMax] + $halo}]
      set upper [expr {[$macro_box yMax] + $depth}]
    } else {
      set lower [expr {[$macro_box yMin] - $depth}]
      set upper [expr {[$macro_box yMin] - $halo}]
    }
    # The box stays out of the channel mouth, where the density limit would
    # push the legalizer to move the register away again.
    set left  [expr {max([$macro_box xMin], $pin_x - $span)}]
    set right [expr {min([$macro_box xMax], $pin_x + $span)}]
    if {[$macro_box xMin] <= [[$block getCoreArea] xMin]} {
      set right [expr {max($left, min($right, [$macro_box xMax] - $mouth))}]
    } else {
      set left [expr {min($right, max($left, [$macro_box xMin] + $mouth))}]
    }

    # Buffers that repair put on the read net are moved with the register.
    set nets [list [$pin getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load getIoType] ne "INPUT" || $cell eq $macro} {
          continue
        }
        set master [$cell getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
          foreach output [$cell getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {![$master isSequential]} {
          continue
        }
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set new_x [expr {min(max($x, $left), $right)}]
        set new_y [expr {min(max($y, $lower), $upper)}]
        if {$new_x == $x && $new_y == $y} {
          incr kept
          continue
        }
        $cell setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
        incr moved
      }
    }
  }
}
puts "Read registers: $moved cells moved in front of their pins, $kept already there"
