# =============================================================================
# clock_gates.tcl  Clock gates beside the registers they drive
# =============================================================================

# Global placement weighs a gate's enable net but not its gated clock net,
# and left the read gates of the line store up to 260 um from the centre
# of their registers. Each gate is moved to that centre before the
# legalizer runs, so the branch behind it starts among its registers.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 960 "Clock gate [$inst getName] drives nothing."
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
    [expr {$sum_y / $count - [$master getHeight] / 2}]
  incr moved
}
puts "Clock gates: $moved placed at the centre of their registers"
