# =============================================================================
# sram_clocks.tcl  Clock latency targets of the SRAM macros
# =============================================================================

# Each macro's clock pin is asked to come SRAM_CLOCK_TARGET ahead of the
# register tree, and the tree builder turns that into skew on the macro's
# own branch (specification, section 4.1). An early macro clock gives the
# read path its time back and the macro inputs their hold, while the
# address and write data have several ns to spare.
set block [ord::get_db_block]
set target -$::env(SRAM_CLOCK_TARGET)
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set_clock_latency $target [get_pins "[$inst getName]/A_CLK"]
  incr count
}
if {$count == 0} {
  utl::error FLW 950 "No macro clock pin found for a latency target."
}
puts "SRAM clocks: $count macro clock pins get a latency of $target ns"
