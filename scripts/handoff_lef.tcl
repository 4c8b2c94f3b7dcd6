# =============================================================================
# handoff_lef.tcl  Pins and obstructions of the block's LEF abstract
# =============================================================================

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master ""
foreach library [[ord::get_db] getLibs] {
  foreach candidate [$library getMasters] {
    if {[$candidate getName] eq $::env(CHECK_TOP)} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  error "no macro $::env(CHECK_TOP) in $::env(CHECK_LEF)"
}

set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {double($value) / $::micron}]
}
proc box_line {kind name layer box} {
  join [list $kind $name $layer [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]] \t
}

set result [open $::env(CHECK_RESULT) w]
puts $result [join [list macro [$master getName] [$master getType] \
  [microns [$master getWidth]] [microns [$master getHeight]]] \t]

# Pins
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  puts $result [join [list pin $name [$terminal getSigType] [$terminal getIoType]] \t]
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      puts $result [box_line shape $name [$layer getName] $box]
    }
  }
}

# Obstructions
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  puts $result [box_line obstruction - [$layer getName] $box]
}
close $result
