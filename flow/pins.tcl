# =============================================================================
# pins.tcl  Port placement from the written pin order
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Read the pin order
# =============================================================================

set order_file [file join [file dirname [info script]] pin_order.txt]
set stream [open $order_file]
set groups {}
set listed [dict create]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] == 2} {
    lassign $line edge name
    lappend groups [list $edge $name]
    dict set pins $name {}
    continue
  }
  if {[$block findBTerm $line] eq "NULL"} {
    utl::error FLW 911 "Pin order names $line, which is no port."
  }
  if {[dict exists $listed $line]} {
    utl::error FLW 912 "Pin order names $line twice."
  }
  dict set listed $line 1
  dict lappend pins $name $line
}
close $stream

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed $port]} {
    utl::error FLW 913 "Port $port is missing from the pin order."
  }
}

# =============================================================================
# Positions
# =============================================================================

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core       [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_upper [expr {double([$core yMax]) / $dbu}]

# Pins sit on a 3.36 um grid, which is a whole number of tracks at both the
# 0.42 and the 0.48 um pitch, so a change of track plan keeps them on track.
set grid        3.36
set pitch       [expr {2 * $grid}]
set pin_depth   1.5
set pin_width   0.3
set north_layer Metal2
set west_layer  Metal3

# Centre of each group along its edge
# Stream groups are centred on the halves of the core, the clock and reset
# on the middle. West groups hang from the top of the core, the ring first,
# 20 um apart.
set west_top [expr {$core_upper - 20.0}]
set centre [dict create \
  pixel  [expr {$core_left + 0.25 * $core_width}] \
  core   [expr {$core_left + 0.50 * $core_width}] \
  record [expr {$core_left + 0.75 * $core_width}]]

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

foreach group $groups {
  lassign $group edge name
  set members [dict get $pins $name]
  set count [llength $members]
  if {$edge eq "north"} {
    set x [on_grid [expr {[dict get $centre $name] - 0.5 * ($count - 1) * $pitch}] $grid]
    set y [expr {$die_height - 0.5 * $pin_depth}]
    foreach port $members {
      place_pin -pin_name $port -layer $north_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth]
      set x [expr {$x + $pitch}]
    }
  } elseif {$edge eq "west"} {
    set x [expr {0.5 * $pin_depth}]
    set y [on_grid $west_top $grid]
    foreach port $members {
      place_pin -pin_name $port -layer $west_layer -location [list $x $y] \
        -pin_size [list $pin_depth $pin_width]
      set y [expr {$y - $pitch}]
    }
    set west_top [expr {$y - 20.0 + $pitch}]
  } else {
    utl::error FLW 914 "Pin group $name names edge $edge."
  }
}
