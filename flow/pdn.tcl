# =============================================================================
# pdn.tcl  Core and SRAM power grid
# =============================================================================

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM periphery and array both run from VDD
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip grid, which joins them where its straps cross.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 18.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# VDD!, VDDARRAY! and VSS! are upright Metal4 stripes, 11.24 um apart for
# each net. Metal5 straps cross them and carry the current up to the
# TopMetal1 straps of the core grid. Each net's straps repeat every 15 um,
# so the 19 um VDDARRAY! segment of the 64x64 macro meets at least one.
# The halo stays 1 um inside the 5 um by which the rows are cut back, or the
# via stacks of the last rail before a macro fall into it.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -halo 4.0 -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
