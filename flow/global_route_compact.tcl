# =============================================================================
# global_route_compact.tcl  Global routing of the compact outline
# =============================================================================

source [file join [file dirname [info script]] global_route.tcl]

# West die margin
# In the compact outline the router also took the west margin as a channel
# past the line-store column, for the read data of line store 0. The west
# pins stand beside the north band only, so Metal2 to Metal4 are closed
# over the margin up to the top of the highest macro.
set column_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}
foreach name {Metal2 Metal3 Metal4} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] $column_top
}
