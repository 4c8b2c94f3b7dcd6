# =============================================================================
# floorplan.tcl  Die and core from the synthesized area
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Row and site pitch
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Core outline
# The height is rounded to whole rows and the width to whole sites, which
# moves the utilization by less than 0.1 of a point.
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_height  [expr {sqrt($core_area * $::env(CORE_ASPECT_RATIO))}]
set core_height  [expr {round($core_height / $row_height) * $row_height}]
set core_width   [expr {round($core_area / $core_height / $site_width) * $site_width}]

# Die outline
# The margin is rounded to whole sites and rows, so the rows start exactly
# on the core edge.
set margin_x    [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y    [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]

# Hand over to the floorplan step
# The step takes exactly one way of sizing the core, so the utilization
# setting is dropped once the outline is fixed here.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)
