# =============================================================================
# scan_swap.tcl  Replace every flip-flop by its scan twin
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2]
set scan_masters [dict values $twins]

# =============================================================================
# Sort the registers
# =============================================================================

set plain {}
set functional_scan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    lappend plain $inst
  } elseif {$name in $scan_masters} {
    # A scan flip-flop from synthesis may use its scan mux for logic, and
    # could then join no chain.
    set enable [[$inst findITerm SCE] getNet]
    if {$enable ne "NULL" && [$enable getName] ne "scan_en"} {
      lappend functional_scan [$inst getName]
    }
  } elseif {[$master isSequential] && [$master getType] eq "CORE"} {
    if {![string match sg13g2_*lgcp* $name]} {
      utl::warn FLW 921 "[$inst getName] ($name) has no scan twin and stays out of the chains."
    }
  }
}
if {[llength $functional_scan] > 0} {
  utl::error FLW 922 "[llength $functional_scan] scan flip-flops from synthesis drive their\
    scan mux from logic, such as [lindex $functional_scan 0]. Keep sg13g2_sdf* out of synthesis."
}

# =============================================================================
# Swap
# =============================================================================

# The masters differ in their pin lists, so each instance is rebuilt under
# its own name with the same nets. SCD and SCE stay open until the chains
# are stitched after global placement.
set count [dict create]
foreach inst $plain {
  set name   [$inst getName]
  set master [dict get $twins [[$inst getMaster] getName]]
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  dict incr count $master
}

dict for {master number} $count {
  puts "Scan swap: $number x $master"
}
