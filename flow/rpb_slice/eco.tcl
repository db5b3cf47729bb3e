# ============================================================================
# eco.tcl
# rpb_slice revision B edit on the routed database
# ============================================================================

# Sourced by the ECO stage after incremental global routing has started.
# The netlist edit in $build/eco_patch.tcl is written and proved by
# eco/functional_patch.py on this database's own netlist. Every pin it moves
# is checked against the database first, so that a patch made on another
# netlist stops the stage instead of being applied.

set eco_db [ord::get_db]
set eco_cells {}

proc eco_microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_fail {message} {
  error "eco edit: $message"
}

# ----------------------------------------------------------------------------
# Edit commands of the patch
# ----------------------------------------------------------------------------

proc eco_add_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_add_cell {name master pins} {
  global block eco_db eco_cells eco_spares_only eco_requests
  set cell [$eco_db findMaster $master]
  if {$cell eq "NULL"} {
    eco_fail "no master $master for $name"
  }
  if {$eco_spares_only} {
    lappend eco_requests [list $name $master $pins]
    return
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      eco_fail "cannot connect $name/$pin to $net_name"
    }
    $iterm connect $net
  }
  lappend eco_cells $inst
}

proc eco_reconnect {instance pin old_name new_name} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    eco_fail "no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old_name} {
    eco_fail "$instance/$pin is not on $old_name, so the patch was made on another netlist"
  }
  set target [$block findNet $new_name]
  if {$target eq "NULL"} {
    eco_fail "no net $new_name"
  }
  $iterm disconnect
  $iterm connect $target
}

# The cell's output nets have no loads left and go with it.
proc eco_remove_cell {instance} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    eco_fail "no cell $instance"
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        eco_fail "$instance still drives [[$other getInst] getName]"
      }
    }
    if {[llength [$net getBTerms]]} {
      eco_fail "$instance still drives a port"
    }
    lappend outputs $net
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
}

set eco_requests {}
source $build/eco_patch.tcl

# ----------------------------------------------------------------------------
# Patch on spares
# ----------------------------------------------------------------------------

# In a metal-only change each patch cell takes the free spare of its
# function nearest the mean of the placed pins on its nets. A cell that
# meets only other patch cells takes their mean in a later pass. Patch
# cells are taken in the patch's order.
if {$eco_spares_only} {
  set location [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach request $eco_requests {
      lassign $request name master pins
      set xs {}
      set ys {}
      foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[is_spare $neighbour] || ![$neighbour isPlaced]} continue
          lassign [inst_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
        foreach peer $eco_requests {
          lassign $peer peer_name peer_master peer_pins
          if {$peer_name eq $name || ![dict exists $location $peer_name]} continue
          if {$net_name in [dict values $peer_pins]} {
            lassign [dict get $location $peer_name] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} continue
      dict set location $name [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
    }
  }

  set eco_spare_map {}
  foreach request $eco_requests {
    lassign $request name master pins
    if {![dict exists $location $name]} {
      eco_fail "$name connects to no placed cell"
    }
    lassign [dict get $location $name] x y
    set family [spare_family $master]
    set spare [take_spare $family $x $y]
    if {$spare eq ""} {
      eco_fail "no free $family spare for $name"
    }
    spare_connect $spare $pins
    lassign [inst_center $spare] sx sy
    lappend eco_spare_map [list $name $master $spare [eco_microns $sx] [eco_microns $sy] \
      [eco_microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
  }

  # Patch paths before routing
  # A spare keeps its flavour and drive, and its wires are longer than a
  # placed cell's, so the patch's paths are timed on placement estimates
  # before any wire is routed, and the stage stops on a setup miss there.
  # The hold stage's parasitics are read back afterwards.
  estimate_parasitics -placement
  set late {}
  set rows {}
  foreach entry $eco_spare_map {
    lassign $entry name master spare sx sy distance
    set output {}
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { set output [$spare getName]/[[$iterm getMTerm] getName] }
    }
    set setup [get_property [get_pins $output] slack_max]
    set hold [get_property [get_pins $output] slack_min]
    if {$setup < $eco_setup_margin} {
      lappend late "$name on [$spare getName] ([format %.1f $setup] ps)"
    }
    lappend rows [format "%-14s %-24s %-28s %-24s %8.2f %8.2f %8.2f %9.1f %9.1f" $name $master \
      [$spare getName] [[$spare getMaster] getName] $sx $sy $distance $setup $hold]
    puts [lindex $rows end]
  }
  foreach corner $clock_corners {
    read_spef -corner $corner $build/6_hold.spef
  }
  set out [open [report_file 6_eco_spare_map.txt] w]
  puts $out [format "%-14s %-24s %-28s %-24s %8s %8s %8s %9s %9s" patch_cell patch_master spare spare_master \
    x_um y_um from_um setup_ps hold_ps]
  puts $out [join $rows \n]
  close $out
  if {[llength $late]} {
    eco_fail "patch paths miss setup on placement estimates: [join $late {, }]"
  }
  puts "eco edit: [llength $eco_requests] patch cells on spares"
  return
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# The room is the read address registers' box grown by eco_room_margin,
# inside the channel between the SRAM columns. Each new cell goes to the
# mean of the pins it connects to, pulled into the room, and the stage's
# legalizer then moves it to free sites with every old cell locked.

set room {}
foreach inst [$block getInsts] {
  foreach pattern $eco_room_registers {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {![llength $room]} {
        set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $room x0 y0 x1 y1
      set room [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
if {![llength $room]} {
  eco_fail "no register matches $eco_room_registers"
}

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_x0 [$die xMin]
set channel_x1 [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set channel_x0 [expr {max($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {min($channel_x1, [$box xMin])}]
  }
}
set margin [expr {round($eco_room_margin * [$block getDbUnitsPerMicron])}]
lassign $room room_x0 room_y0 room_x1 room_y1
set room_x0 [expr {max($channel_x0 + $margin / 2, $room_x0 - $margin)}]
set room_x1 [expr {min($channel_x1 - $margin / 2, $room_x1 + $margin)}]
set room_y0 [expr {$room_y0 - $margin}]
set room_y1 [expr {$room_y1 + $margin}]
puts [format "eco edit: room %.2f %.2f %.2f %.2f um" [eco_microns $room_x0] [eco_microns $room_y0] \
  [eco_microns $room_x1] [eco_microns $room_y1]]

# Pins on placed cells count first. A new cell that meets only other new
# cells takes their mean in a later pass.
set location [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $location $name]} {
          lassign [dict get $location $name] x y
        } elseif {[$neighbour isPlaced] && $neighbour ni $eco_cells} {
          set box [$neighbour getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    dict set location [$inst getName] [list $x $y]
  }
}

foreach inst $eco_cells {
  set name [$inst getName]
  if {![dict exists $location $name]} {
    eco_fail "$name connects to no placed cell"
  }
  lassign [dict get $location $name] x y
  set x [expr {round(min(max($x, $room_x0), $room_x1 - [[$inst getMaster] getWidth]))}]
  set y [expr {round(min(max($y, $room_y0), $room_y1 - [[$inst getMaster] getHeight]))}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco edit: %-16s %-22s at %7.2f %7.2f um" $name [[$inst getMaster] getName] \
    [eco_microns $x] [eco_microns $y]]
}
puts "eco edit: [llength $eco_cells] cells added"
