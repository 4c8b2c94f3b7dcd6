# =============================================================================
# global_route.tcl  Routing layers and capacity for global routing
# =============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back
# Metal1 carries the rails and most cell pins, and is left to pin access.
# Crowding Metal2 slows detailed routing more than anything else, so the
# lower layers keep a large reserve. The adjustments are set here and not
# at the floorplan, because the placer reads them too and would spread
# cells for them.
set_global_routing_layer_adjustment Metal1 $::env(ROUTE_ADJUST_METAL1)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
