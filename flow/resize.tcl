# =============================================================================
# resize.tcl  Regions, ties and port buffers ahead of placement repair
# =============================================================================

# =============================================================================
# Unit regions
# =============================================================================

# Global placement has put each unit in its region by now. The regions are
# removed before the first new cell appears, because the legalizer pushes
# every cell outside a region's group out of it, and ties, port buffers and
# repair buffers then stand across a macro from their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Regions: [$group getName] dropped with [llength [$group getInsts]] cells"
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# =============================================================================
# Clock gates
# =============================================================================

set hooks [file dirname [info script]]
source [file join $hooks clock_gates.tcl]

# =============================================================================
# Ties and port buffers
# =============================================================================

source [file join $hooks ties.tcl]
source [file join $hooks port_buffers.tcl]
