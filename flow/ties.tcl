# =============================================================================
# ties.tcl  Shared tie cells for constant register pins
# =============================================================================

# The floorplan step gives every constant pin a tie cell of its own, one for
# each register without a reset. Here up to TIE_FANOUT register pins share a
# tie cell, and every pin stays on a tie cell, never on a rail. Before
# placement the pins are grouped by module and name. Once the cells are
# placed they are grouped again by location, each group within TIE_SPAN of
# half-perimeter. Macro pins keep their own ties, because the repair after
# placement gives them back one each.

set block  [ord::get_db_block]
set db     [ord::get_db]
set fanout $::env(TIE_FANOUT)
if {![string is integer -strict $fanout] || $fanout < 1} {
  utl::error FLW 941 "TIE_FANOUT is $fanout, not a count of pins."
}

# =============================================================================
# Collect the register pins of each tie master
# =============================================================================

# Ties that drive a port, a buffer or a macro are left alone, so that the
# scan stitch still finds the tie-low behind each scan output.
set loads  [dict create]
set ties   {}
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set kind [[$iterm getInst] getMaster]
    if {[$kind isBlock] || ![$kind isSequential]} {
      set pins {}
      break
    }
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    continue
  }
  foreach iterm $pins {
    dict lappend loads $master $iterm
    if {[[$iterm getInst] isPlaced]} {
      set placed 1
    }
  }
  lappend ties $inst $net
}

# =============================================================================
# Groups
# =============================================================================

# Halves a set of placed pins across its longer side until each part is
# small enough for one tie and spans no more than span (database units),
# so that no tie net reaches across a macro.
proc split_by_location {pins fanout span} {
  set points {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [$box xCenter] [$box yCenter]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $fanout && $width + $height <= $span)} {
    return [list $pins]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  set lower [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [split_by_location $lower $fanout $span] [split_by_location $upper $fanout $span]]
}

# Runs of up to fanout pins of one module, in name order
proc split_by_name {pins fanout} {
  set modules [dict create]
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    dict lappend modules [string range $name 0 [expr {[string last . $name] - 1}]] [list $name $iterm]
  }
  set groups {}
  dict for {module members} $modules {
    set members [lmap member [lsort -dictionary -index 0 $members] {lindex $member 1}]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
    }
  }
  return $groups
}

# =============================================================================
# Rebuild the ties
# =============================================================================

set before [expr {[llength $ties] / 2}]
foreach {inst net} $ties {
  odb::dbInst_destroy $inst
}

set count 0
dict for {master pins} $loads {
  foreach iterm $pins {
    set net [$iterm getNet]
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  if {$placed} {
    set groups [split_by_location $pins $fanout [expr {round($::env(TIE_SPAN) * [$block getDbUnitsPerMicron])}]]
  } else {
    set groups [split_by_name $pins $fanout]
  }
  set cell [$db findMaster $master]
  foreach group $groups {
    set name "shared_${master}_$count"
    set tie [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
    }
    if {$placed} {
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
    incr count
  }
  puts "Tie sharing: [llength $pins] register pins on $master, [llength $groups] ties"
}
puts "Tie sharing: $before ties replaced by $count, grouped by [expr {$placed ? "location" : "module"}]"

# Every pin on a tie of its own kind, and no tie over the fanout
dict for {master pins} $loads {
  foreach iterm $pins {
    set net [$iterm getNet]
    set driver ""
    foreach other [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || [$driver getName] ne $master || [llength [$net getITerms]] - 1 > $fanout} {
      utl::error FLW 942 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a $master\
        with at most $fanout loads."
    }
  }
}

if {$placed} {
  global_connect
}
