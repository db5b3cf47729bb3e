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

# The patch names nets as the netlist does, and the database keeps the
# brackets of a bus bit escaped (class_corrected\[2\] for the netlist's
# class_corrected[2]).
proc eco_db_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc eco_find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\\[ \] \\\]} [eco_db_name $name]]]
  }
  return $net
}

proc eco_add_net {name} {
  global block
  if {[eco_find_net $name] ne "NULL"} {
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
    set resolved {}
    foreach {pin net_name} $pins {
      set net [eco_find_net $net_name]
      if {$net eq "NULL"} {
        eco_fail "no net $net_name for $name"
      }
      lappend resolved $pin [$net getName]
    }
    lappend eco_requests [list $name $master $resolved]
    return
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set net [eco_find_net $net_name]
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
  if {$net eq "NULL" || [eco_db_name [$net getName]] ne [eco_db_name $old_name]} {
    eco_fail "$instance/$pin is not on $old_name, so the patch was made on another netlist"
  }
  set target [eco_find_net $new_name]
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
#
# An inverter that alone reads another patch cell's output (the generator
# makes a gate of an unstocked family from its complement and an inverter)
# takes the spare nearest its gate's, so that the weak gate drives a short
# wire and the inverter the wire to the loads. In run 037's slice the
# complement AOI21 of an AO21 drove 22 um to its inverter in the next
# cluster, and the patch missed the setup guard by 0.5 ps.
proc eco_output_net {pins} {
  foreach {pin net_name} $pins {
    if {$pin eq "Y"} { return $net_name }
  }
  return ""
}

proc eco_follower_of {request} {
  global eco_requests
  lassign $request name master pins
  if {[spare_family $master] ne "INV" || ![dict exists $pins A]} {
    return ""
  }
  set input [dict get $pins A]
  set readers 0
  foreach peer $eco_requests {
    lassign $peer peer_name peer_master peer_pins
    if {$peer_name ne $name && $input in [dict values $peer_pins]} { incr readers }
  }
  foreach peer $eco_requests {
    lassign $peer peer_name peer_master peer_pins
    if {$peer_name ne $name && [eco_output_net $peer_pins] eq $input} {
      set net [eco_find_net $input]
      if {$readers == 1 && [llength [$net getITerms]] == 0 && ![llength [$net getBTerms]]} {
        return $peer_name
      }
    }
  }
  return ""
}

if {$eco_spares_only} {
  set followers [dict create]
  foreach request $eco_requests {
    set gate [eco_follower_of $request]
    if {$gate ne ""} { dict set followers [lindex $request 0] $gate }
  }
  set location [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach request $eco_requests {
      lassign $request name master pins
      if {[dict exists $followers $name]} {
        set gate [dict get $followers $name]
        if {[dict exists $location $gate]} { dict set location $name [dict get $location $gate] }
        continue
      }
      set xs {}
      set ys {}
      foreach {pin net_name} $pins {
        set net [eco_find_net $net_name]
        if {$net eq "NULL"} {
          eco_fail "no net $net_name for $name"
        }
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

  # Each patch cell first takes, in the patch's order, the free spare of
  # its family nearest its location. Then, in eco_spare_rounds rounds, each
  # cell but a following inverter tries the nearest free spare of its
  # family in each of the eco_spare_choices clusters nearest its location,
  # the others held, and keeps the one that gives the patch's outputs the
  # most setup slack on placement estimates. A location is the mean of the
  # pins, and a gate whose critical input comes from far off sits better
  # beside that input's driver than at the mean: in run 037's slice the
  # AOI21 and inverter of an AO21 at the mean missed setup by 0.9 ps after
  # routing, against +18.3 ps on placement estimates.
  proc eco_spare_output {spare} {
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} { return [$spare getName]/[[$iterm getMTerm] getName] }
    }
    eco_fail "[$spare getName] has no output"
  }

  # Connects the patch with the given spares, each following inverter
  # beside its gate; returns the taken spares by patch cell, or "" where
  # two cells would share a spare.
  proc eco_assign {assignment} {
    global eco_requests followers
    set taken [dict create]
    foreach request $eco_requests {
      lassign $request name master pins
      if {[dict exists $followers $name]} {
        lassign [inst_center [dict get $taken [dict get $followers $name]]] x y
        set spare [lindex [nearest_spares [spare_family $master] $x $y 1] 0]
      } else {
        set spare [dict get $assignment $name]
        if {![spare_is_free $spare]} { set spare "" }
      }
      if {$spare eq ""} {
        eco_unassign $taken
        return ""
      }
      claim_spare $spare
      spare_connect $spare $pins
      dict set taken $name $spare
    }
    return $taken
  }

  proc eco_unassign {taken} {
    dict for {name spare} $taken {
      unclaim_spare $spare
    }
  }

  proc eco_patch_slack {taken} {
    estimate_parasitics -placement
    set worst inf
    dict for {name spare} $taken {
      set slack [get_property [get_pins [eco_spare_output $spare]] slack_max]
      if {![string is double -strict $slack]} { eco_fail "$name on [$spare getName] has no setup slack" }
      set worst [expr {min($worst, $slack)}]
    }
    return $worst
  }

  set choices [dict create]
  set assignment [dict create]
  set taken [dict create]
  foreach request $eco_requests {
    lassign $request name master pins
    if {![dict exists $location $name]} {
      eco_fail "$name connects to no placed cell"
    }
    lassign [dict get $location $name] x y
    set family [spare_family $master]
    if {[dict exists $followers $name]} {
      lassign [inst_center [dict get $taken [dict get $followers $name]]] x y
    } else {
      dict set choices $name [nearest_spares $family $x $y $eco_spare_choices]
    }
    set spare [take_spare $family $x $y]
    if {$spare eq ""} {
      eco_fail "no free $family spare for $name"
    }
    spare_connect $spare $pins
    dict set taken $name $spare
    if {![dict exists $followers $name]} { dict set assignment $name $spare }
  }
  set best [eco_patch_slack $taken]
  puts [format "eco edit: nearest spares give the patch %.1f ps of setup slack" $best]
  eco_unassign $taken
  for {set round 1} {$round <= $eco_spare_rounds} {incr round} {
    dict for {name candidates} $choices {
      foreach candidate $candidates {
        if {$candidate eq [dict get $assignment $name]} continue
        set trial [dict replace $assignment $name $candidate]
        set trial_taken [eco_assign $trial]
        if {$trial_taken eq ""} continue
        set slack [eco_patch_slack $trial_taken]
        eco_unassign $trial_taken
        if {$slack > $best + 0.05} {
          puts [format "eco edit: round %d, %s on %s gives %.1f ps" $round $name [$candidate getName] $slack]
          set best $slack
          set assignment $trial
        }
      }
    }
  }
  set taken [eco_assign $assignment]
  if {$taken eq ""} {
    eco_fail "the chosen spares could not be taken again"
  }
  set eco_spare_map {}
  foreach request $eco_requests {
    lassign $request name master pins
    set spare [dict get $taken $name]
    lassign [dict get $location $name] x y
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
