# =============================================================================
# synth.tcl  gatesyn script for both kits
# =============================================================================

set top    $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

set_thread_count 4

# =============================================================================
# Libraries
# =============================================================================

# Standard cells first, so that they set the units
read_liberty $::env(SYNTH_CELL_LIB)
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# The RTL places its own clock gates, and none is inferred here.
unset_dont_use $::env(SYNTH_CLOCK_GATE)

read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers keep their names and stored values, and constant or equal ones
# stay, so that the sign-off RTL check can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $top

# =============================================================================
# Constraints
# =============================================================================

# The constraints read the kit's port buffer from port_driver.
set port_driver $::env(SYNTH_PORT_DRIVER)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate that is always enabled would otherwise be removed.
set clock_gates {}
foreach cell [get_cells -hierarchical *.u_cell] {
    if {[get_property $cell ref_name] eq $::env(SYNTH_CLOCK_GATE)} {
        lappend clock_gates $cell
    }
}
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# =============================================================================
# Synthesis
# =============================================================================

# A patched copy of the RTL is built like the frozen run whose choices it
# names, so that its netlist can be proved against that run's layout.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $output/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $output/stages
}

write_netlist $output/$top.v
report_choices > $output/choices.txt

# =============================================================================
# Reports
# =============================================================================

report_results > $output/results.txt
report_cell_usage > $output/cell_usage.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 > $output/setup_paths.txt
report_checks -path_count 2000 -format end > $output/setup_endpoints.txt
report_check_types > $output/design_rules.txt
report_self_check > $output/self_check.txt

# Cells by kind
set counts [dict create all 0 buffer 0 tie 0 macro 0]
set areas  [dict create all 0.0 buffer 0.0 tie 0.0 macro 0.0]
foreach cell [get_cells *] {
    set area [get_property $cell area]
    set kind ""
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[string match *tie* [get_property $cell ref_name]]} {
        set kind tie
    }
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    if {$kind ne ""} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
}

set cells      [expr {[dict get $counts all] - [dict get $counts macro]}]
set cell_area  [expr {[dict get $areas all] - [dict get $areas macro]}]
set logic      [expr {$cells - [dict get $counts buffer] - [dict get $counts tie]}]
set logic_area [expr {$cell_area - [dict get $areas buffer] - [dict get $areas tie]}]

set summary [open $output/summary.txt w]
foreach {label count area} [list \
        "standard cells"              $cells                   $cell_area \
        "buffers"                     [dict get $counts buffer] [dict get $areas buffer] \
        "tie cells"                   [dict get $counts tie]    [dict get $areas tie] \
        "cells without buffers, ties" $logic                   $logic_area \
        "macros"                      [dict get $counts macro]  [dict get $areas macro]] {
    set line [format "%-28s %8d %14.1f um2" $label $count $area]
    puts $line
    puts $summary $line
}
set line [format "%-28s %8s %14.3f ns" "setup slack, ideal clocks" "" [worst_slack -max]]
puts $line
puts $summary $line
close $summary
