# ============================================================================
# checks.tcl
# Stage checks that stop the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads an SDC and stops if any name in it matched nothing. OpenSTA only
# warns about such a name, so its messages are captured and searched. The
# flow's own fanout bound (design_max_fanout) is set on top of the SDC, so
# that repair splits a wide net before its wire grows long.
proc read_checked_sdc {file} {
  global design_max_fanout
  tee -variable messages [list read_sdc $file]
  set misses {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses]} {
    error "$file: [llength $misses] names match nothing:\n[join [lrange $misses 0 9] \n]"
  }
  if {[info exists design_max_fanout]} {
    set_max_fanout $design_max_fanout [current_design]
  }
}

# Stops on unconstrained endpoints, unclocked registers, ports without a
# delay, clocks without a source and combinational loops. A port that
# matches an excused pattern is listed without stopping the flow: an input
# bounded by set_max_delay alone, or an output that a hardened block drives
# straight, whose view has no arc for it until the block's scan chains are
# stitched.
proc check_constrained {file {excused {}}} {
  if {[check_setup -verbose > $file]} return
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set block [ord::get_db_block]
  set faults {}
  set passed 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set bterm [$block findBTerm $name]
    set matched 0
    foreach pattern $excused {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {$matched && $bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT"} {
      set matched 0
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set matched 1 }
      }
    }
    if {$matched && $bterm ne "NULL"} {
      puts "excused from the setup check: $name"
      incr passed
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults] || !$passed} {
    error "timing is not fully constrained, see $file:\n[join [lrange $faults 0 19] \n]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro is fixed inside the core, on the manufacturing grid, in one of
# the allowed orientations, and clear of the other macros.
proc check_macro_placement {orientations} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [all_macros] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net, and each supply
# net is one connected grid.
proc check_supply_pins {nets} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are not on their supply:\n[join [lrange $faults 0 9] \n]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
