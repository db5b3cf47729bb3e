# ============================================================================
# scan.tcl
# Swap plain flops for their scan twins
# ============================================================================

# swapMaster refuses a master with more pins, so the flop is rebuilt under
# its own name, place and connections.
proc replace_with_scan_twin {inst scan_master enable tie_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  [$twin findITerm SI] connect $tie_net
  if {$status ne "NONE"} {
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
}

# DFFHQNx1..3 and DFFLQNx1..3 become SDFHx1..3 and SDFLx1..3 in the same
# flavour, with SE on the scan enable port. Flops whose names match a keep
# pattern stay plain (synchronizer first stages, asynchronous resets); any
# other plain flop stops the flow. Until the chains are stitched, every SI
# is tied low through one tie cell, which repair_tie_fanout later copies
# beside each load.
proc swap_scan_flops {enable_port tie_cell {keep {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name]} continue
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} { set kept 1 }
    }
    if {$kept} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_([A-Z]+)$} $name -> edge drive flavour]} {
      lappend plain "[$inst getName] ($name)"
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
    replace_with_scan_twin $inst $scan_master $enable $tie_net
    incr swapped
  }

  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin: [join [lrange $plain 0 9] {, }]"
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}
