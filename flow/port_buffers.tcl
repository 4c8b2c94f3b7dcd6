# =============================================================================
# port_buffers.tcl  A buffer of its own on every signal port
# =============================================================================

# The scan stitch joins scan inputs straight to flip-flops and hangs scan
# outputs on flip-flop outputs that also feed logic, so the placer's port
# buffers serve neither. Each port whose net meets a cell other than a
# buffer is moved to a new net behind a buffer of its own, because sign-off
# wants a buffer at every port that switches. Clock ports keep their trees.
set block [ord::get_db_block]
set db    [ord::get_db]
set cell  [$db findMaster $::env(PORT_BUFFER)]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare || [llength [$net getITerms]] == 0} {
    continue
  }

  # The port keeps its net and its name. The cells move to a new inside
  # net, or a netlist writer finds an inside net with the port's name.
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $cell "port_buffer_$name"]
  set inside [odb::dbNet_create $block "port_${name}_inside"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inside
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Timing repair takes out a buffer that gains no time, port buffers too
  $buffer setDoNotTouch 1
  incr count
}
global_connect
puts "Port buffers: $count ports buffered"

# No signal port meets anything but a buffer now
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 971 "Port [$bterm getName] still meets [[$iterm getInst] getName]."
    }
  }
}
