# =============================================================================
# hold_trace.tcl  Clock arrivals of one hold path at the fast corner
# =============================================================================

# Reports the hold path from HOLD_TRACE_FROM at the fast corner, with slew,
# load and every clock buffer of the launch and capture clocks, as one of
# three views sees it:
#   grt      the layout flow after global route: the stage's database, its
#            route guides and the flow's wire estimates (HOLD_TRACE_RC),
#            slow and fast corners loaded as in the flow; the estimate's
#            layer values at the fast corner are printed too
#   final    the layout flow after routing: the final database on the
#            flow's own extraction, both corners loaded as in the flow
#   signoff  the sign-off command's fast corner: the final DEF on sign-off's
#            fast extraction with its resolved constraints, one corner loaded
# The hold endpoints of every scan input are listed first. A view whose
# files are missing, or a start point without a timed path, stops the run.

proc parameter {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need {path} {
  if {![file exists $path]} {
    error "missing file: $path"
  }
  return $path
}

set view    [parameter HOLD_TRACE_VIEW]
set results [parameter HOLD_TRACE_RESULTS]

switch -- $view {
  grt - final {
    define_corners slow fast
    foreach corner {slow fast} {
      foreach library [parameter HOLD_TRACE_[string toupper $corner]_LIBERTY] {
        read_liberty -corner $corner [need $library]
      }
    }
    if {$view eq "grt"} {
      read_db [need $results/5_1_grt.odb]
      source [need [parameter HOLD_TRACE_RC]]
      read_guides [need $results/route.guide]
      estimate_parasitics -global_routing
      # The layer values that the estimate used, so that a layer without
      # any stands out.
      report_layer_rc -corner fast
      read_sdc [need $results/5_1_grt.sdc]
    } else {
      read_db [need $results/6_final.odb]
      read_spef [need $results/6_final.spef]
      read_sdc [need $results/6_final.sdc]
    }
    set corner_args [list -corner fast]
  }
  signoff {
    set signoff [parameter HOLD_TRACE_SIGNOFF]
    foreach library [parameter HOLD_TRACE_FAST_LIBERTY] {
      read_liberty [need $library]
    }
    foreach lef [parameter HOLD_TRACE_LEFS] {
      read_lef [need $lef]
    }
    read_def [need $results/6_final.def]
    read_spef [need $signoff/parasitics/fast_1p32V_m40C.spef]
    read_sdc [need $signoff/timing/func/fast_1p32V_m40C/effective.sdc]
    set corner_args {}
  }
  default {
    error "HOLD_TRACE_VIEW is grt, final or signoff, not $view"
  }
}
set_propagated_clock [all_clocks]

set scan_inputs [get_ports scan_in*]
if {[llength $scan_inputs] == 0} {
  error "no scan input port found"
}
foreach port $scan_inputs {
  set paths [find_timing_paths {*}$corner_args -from $port -path_delay min]
  if {[llength $paths] == 0} {
    puts "HOLD [get_full_name $port]: no timed path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "HOLD %-12s %-72s %8.4f" [get_full_name $port] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set from [get_ports -quiet [parameter HOLD_TRACE_FROM]]
if {[llength $from] == 0} {
  set from [get_pins -quiet [parameter HOLD_TRACE_FROM]]
}
if {[llength $from] == 0 || [llength [find_timing_paths {*}$corner_args -from $from -path_delay min]] == 0} {
  error "no hold path from $::env(HOLD_TRACE_FROM)"
}
report_checks {*}$corner_args -path_delay min -from $from -format full_clock_expanded \
  -fields {slew cap input_pin} -digits 4
