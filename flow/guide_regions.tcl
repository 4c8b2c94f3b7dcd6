# =============================================================================
# guide_regions.tcl  Unit regions dropped ahead of the clock tree
# =============================================================================

# The unit regions keep every other cell out, the tree's buffers too, so
# the leaves of their registers would stand across a macro from them.
# Placement is done by now, and detailed placement moves cells little, so
# the regions are removed.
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
