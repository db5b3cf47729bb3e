# ============================================================================
# floorplan.tcl
# Macro and pin placement helpers found by query
# ============================================================================

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] \
              [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] \
              [microns [$die xMax]] [microns [$die yMax]]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The one macro whose instance path contains the given wrapper name.
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match "*${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query '$wrapper' matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Stacks macros from the south up, listed north to south. Each is aligned to
# the x given for its side, and its origin is snapped up to the grid.
proc place_macro_column {wrappers side orientation bottom gap grid} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set y [snap_up $bottom $grid]
  foreach wrapper [lreverse $wrappers] {
    set inst [find_macro $wrapper]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$side eq "west"} {
      set x $core_x0
    } else {
      set x [expr {$core_x1 - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] $orientation $x $y]
    set y [snap_up [expr {$y + $height + $gap}] $grid]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pin group is a list of entries, each a port name or {bus low high}.
proc pin_names {group} {
  set names {}
  foreach entry $group {
    if {[llength $entry] == 1} {
      lappend names $entry
    } else {
      lassign $entry bus low high
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
  }
  return $names
}

# Spreads the pins evenly over the tracks of a vertical layer from x_from
# to x_to on the north or south edge. A track whose centre lies inside one
# of the keep_clear intervals {low high} is left out.
proc place_pin_row {names layer edge x_from x_to length {keep_clear {}}} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set tracks [$grid getGridX]
  set offset [microns [lindex $tracks 0]]
  set pitch [expr {[microns [lindex $tracks 1]] - $offset}]
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  if {$edge eq "north"} {
    set y [expr {$die_y1 - $length / 2}]
  } else {
    set y [expr {$die_y0 + $length / 2}]
  }

  set free {}
  set track [expr {int(ceil(($x_from - $offset) / $pitch - 1e-6))}]
  while {[set x [expr {$offset + $track * $pitch}]] <= $x_to + 1e-6} {
    set clear 1
    foreach interval $keep_clear {
      lassign $interval low high
      if {$x > $low && $x < $high} { set clear 0 }
    }
    if {$clear} { lappend free $x }
    incr track
  }

  # Two pins never share a track or stand on neighbouring ones.
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "$count pins do not fit on the [llength $free] free $layer tracks between $x_from and $x_to"
  }
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set x [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width $length] -force_to_die_boundary -placed_status
    incr index
  }
}

# Every port must have been placed by the level's own groups.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports have no pin: [lrange $missing 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The flop that drives an output port, with the buffers and inverters
# between them, listed from the port back. Scan inputs aside, every net on
# the way must have the port as its only load.
proc port_register_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {1} {
    set driver NULL
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        incr loads
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      error "[$bterm getName] is not driven by a register of this level"
    }
    set inst [$driver getInst]
    if {$loads != 1} {
      error "[$bterm getName]: [$inst getName] drives $loads loads"
    }
    lappend chain $inst
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $chain
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$bterm getName] passes through logic after its register"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Moves the register of every output port that matches a pattern, with its
# buffers and inverters, to the core edge beside the pin. Detailed placement
# then gives them legal sites nearby.
proc place_port_registers {patterns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set wanted 1 }
    }
    if {!$wanted} continue

    set pin [$bterm getBBox]
    foreach inst [port_register_chain $bterm] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  puts "port registers: $moved moved beside their pins"
}
