# =============================================================================
# global_route.tcl  Routing layers and capacity for global routing
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back
# Crowding Metal2 slows detailed routing more than anything else, so the
# lower layers keep a large reserve. Metal5 and TopMetal1 keep none, since
# they reach no cell pin and only they cross the macro columns. The
# adjustments are set here and not at the floorplan, because the placer
# reads them too and would spread cells for them.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUST_METAL4)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUST_METAL5)
set_global_routing_layer_adjustment TopMetal1 $::env(ROUTE_ADJUST_TOPMETAL1)

# Metal1 beside the macros
# The router keeps only the least space from a macro's Metal1 obstruction,
# but the metal drawn along a macro's edge is wide and needs 0.22 um (rule
# M1.e). Metal1 is therefore closed within 1 um of every macro, where no
# cell stands and no macro pin is reached.
set block  [ord::get_db_block]
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

# Die margin
# The margin between the core and the die edge is narrower than a gcell,
# and the router took the east margin as a channel past the macro column,
# where a partial gcell filled up. The east and south margins hold no pin,
# so Metal2 to Metal4 are closed there.
set die  [$block getDieArea]
set core [$block getCoreArea]
foreach name {Metal2 Metal3 Metal4} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
}
