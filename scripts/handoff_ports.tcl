# =============================================================================
# handoff_ports.tcl  Port slacks of the block or of its timing model
# =============================================================================

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# Constraints without port delays
# Each port keeps the clock of its own budget, at a delay of 0 from the clock
# edge at the port, so that the block and its model are timed alike. The
# model side reads only what names ports and clocks. It keeps the derates,
# because the model's clock-to-output arcs hold no derate of their own.
set model_side [expr {$::env(CHECK_SIDE) eq "model"}]
set port_clocks {}
set kept {}
set command ""
set handle [open $::env(CHECK_SDC)]
foreach line [split [read $handle] \n] {
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} continue
  regexp {^(\S+)} $words -> name
  if {$name in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $words -> clock]
        || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $words -> port]} {
      error "unexpected port delay: $words"
    }
    dict set port_clocks $port $clock
    continue
  }
  if {$name eq "set_driving_cell"} continue
  if {$model_side && ($name eq "current_design" || [regexp {get_(cells|pins|nets)} $words])} continue
  append kept $words \n
}
close $handle

set filtered [file join $::env(CHECK_WORK) constraints_$::env(CHECK_SIDE).sdc]
set handle [open $filtered w]
puts -nonewline $handle $kept
close $handle
read_sdc $filtered

dict for {port clock} $port_clocks {
  set object [get_ports $port]
  if {[sta::port_direction $object] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $object
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $object
  }
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# Worst slack of each port
proc worst_slack {port side} {
  set from [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set result [open $::env(CHECK_RESULT) w]
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [sta::port_direction $object]
  if {$direction ni {input output}} continue
  set setup [worst_slack $object max]
  set hold  [worst_slack $object min]
  puts $result [join [list $port $direction \
    [expr {$setup eq "" ? "-" : [format %.4f $setup]}] \
    [expr {$hold eq "" ? "-" : [format %.4f $hold]}]] \t]
}
close $result
