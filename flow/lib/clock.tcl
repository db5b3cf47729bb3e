# ============================================================================
# clock.tcl
# Clock tree helpers shared by the levels
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the registers that they talk to. Their clock pins
# are taken off the root before the tree is built and joined to the
# register tree afterwards. Returns pairs of instance and clock pin name.
proc detach_sram_clocks {masters clock_net} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq $clock_net} {
        $iterm disconnect
        lappend detached [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  puts "clock: [expr {[llength $detached] / 2}] SRAM clock pins detached from $clock_net"
  return $detached
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A leaf of the ungated register tree: a net driven by a tree buffer that
# clocks flops, reached from the root through buffers alone.
proc ungated_leaf {net root} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} { return 0 }
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# Gives each detached SRAM clock pin a buffer of its own, driven from the
# net ahead of the nearest ungated leaf buffer. The SRAM then sits at the
# leaf level of the register tree without loading a leaf, whose registers
# would all come late by the SRAM pin's capacitance.
proc attach_sram_clocks {detached root} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] &&
        ![string match *clk* [$net getName]]} continue
    if {[ungated_leaf $net $root]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list [$iterm getInst] {*}[iterm_center $iterm]]
        }
      }
    }
  }
  if {![llength $leaves]} {
    error "clock: no ungated leaf of $root to clock the SRAMs from"
  }
  foreach {name pin} $detached {
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [iterm_center $iterm] x y
    set best ""
    set distance 0
    foreach leaf $leaves {
      lassign $leaf driver leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $driver
        set distance $d
      }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "${name}_clock_buffer"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on its own buffer from %s, %.1f um from the leaf" $name $pin \
      [$parent getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Shift paths are repaired to a margin of their own with scan enable free,
# then the functional paths to the stage's margin, which keeps room for
# flat timing across the hierarchy. Hold cells that the level names are
# freed from its dont-use list for this alone.
# Ports keep a larger hold margin than the paths inside a level: a level
# that sets a port margin above its internal one reads the SDC again with
# the ports' minimum delays lowered by the difference (port_hold_extra of
# its SDC), so that one repair to the internal margin leaves the ports'
# paths at theirs. A level without a port margin repairs every path alike.
# The SDC holds scan enable at 0 once read.
# The register that at_mean_arrival of the port budgets would take in a
# session of one corner alone: the nearest to that corner's mean arrival
# among the registers that the clock reaches upright, the first by name
# on a tie. The arrivals are those that the SDC's own rule measures.
proc reference_register {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} { return "" }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin]]
  }
  if {![llength $ranked]} {
    error "clock: $clock reaches no register upright at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# Reads the SDC once the tree is built and the parasitics are in place.
# A level that names clock_reference_corner and clock_reference_clocks
# reads it a second time with the port budgets' reference registers of one
# of those corners alone (port_reference_pins of its SDC): the corner
# given, or the first.
proc read_stage_sdc {{corner ""}} {
  global design_sdc clock_reference_corner clock_reference_clocks
  if {[info exists ::port_reference_pins]} { unset ::port_reference_pins }
  read_checked_sdc $design_sdc
  if {![info exists clock_reference_corner]} return
  if {$corner eq ""} {
    set corner [lindex $clock_reference_corner 0]
  }
  set pins {}
  foreach clock $clock_reference_clocks {
    set pin [reference_register $clock $corner]
    dict set pins $clock $pin
    puts "clock: port budgets of $clock count from $pin, the register nearest the mean at $corner"
  }
  set ::port_reference_pins $pins
  read_checked_sdc $design_sdc
}

# The corners whose reference registers the repairs take in turn: sign-off
# times each corner with its own, and a level whose ports' hold binds at
# more than one corner names them all. One corner, or none, needs no
# second reading of the SDC.
proc reference_corners {} {
  global clock_reference_corner
  if {![info exists clock_reference_corner]} { return {{}} }
  return $clock_reference_corner
}

proc read_reference_sdc {corner scan_enable} {
  if {[llength [reference_corners]] < 2} return
  read_stage_sdc $corner
  unset_case_analysis [get_ports $scan_enable]
}

proc set_port_hold_extra {extra} {
  global design_sdc
  set current [expr {[info exists ::port_hold_extra] ? $::port_hold_extra : 0}]
  if {$extra == $current} return
  if {$extra == 0} {
    unset ::port_hold_extra
  } else {
    set ::port_hold_extra $extra
  }
  read_checked_sdc $design_sdc
}

proc port_hold_extra {internal port_margin_variable} {
  upvar #0 $port_margin_variable port
  if {![info exists port]} { return 0 }
  if {$port < $internal} {
    error "$port_margin_variable ($port ps) lies under the internal hold margin ($internal ps)"
  }
  return [expr {$port - $internal}]
}

proc repair_hold {scan_enable} {
  global clock_hold_cells clock_shift_hold_margin clock_hold_margin clock_hold_buffer_percent
  set freed {}
  foreach cell $clock_hold_cells {
    lappend freed {*}[get_lib_cells */${cell}_*]
  }
  if {[llength $freed]} {
    unset_dont_use $freed
  }
  foreach corner [reference_corners] {
    read_reference_sdc $corner $scan_enable
    set_port_hold_extra [port_hold_extra $clock_shift_hold_margin clock_port_hold_margin]
    unset_case_analysis [get_ports $scan_enable]
    repair_timing -hold -hold_margin $clock_shift_hold_margin -max_buffer_percent $clock_hold_buffer_percent
    set_port_hold_extra [port_hold_extra $clock_hold_margin clock_port_hold_margin]
    set_case_analysis 0 [get_ports $scan_enable]
    repair_timing -hold -hold_margin $clock_hold_margin -max_buffer_percent $clock_hold_buffer_percent
    set_port_hold_extra 0
    unset_case_analysis [get_ports $scan_enable]
  }
  if {[llength $freed]} {
    set_dont_use $freed
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The worst hold of the paths from the inputs and to the outputs at each
# corner, each with that corner's reference registers, as sign-off's run
# of that corner reads them; with scan enable at 0 and the ports at their
# own budgets. The SDC is left read with the first reference corner.
proc report_port_hold {file scan_enable} {
  global clock_corners
  set_port_hold_extra 0
  set lines [list [format "%-6s %-6s %10s  %s" corner ports hold_ps endpoint]]
  foreach corner $clock_corners {
    if {[info exists ::clock_reference_corner]} {
      read_stage_sdc $corner
    } else {
      read_stage_sdc
    }
    set_case_analysis 0 [get_ports $scan_enable]
    foreach label {inputs outputs} {
      if {$label eq "inputs"} {
        set ends [find_timing_paths -corner $corner -path_delay min -from [all_inputs -no_clocks] \
          -group_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -corner $corner -path_delay min -to [all_outputs] \
          -group_path_count 1 -sort_by_slack]
      }
      set end [lindex $ends 0]
      if {$end eq ""} {
        lappend lines [format "%-6s %-6s %10s  %s" $corner $label none -]
        continue
      }
      lappend lines [format "%-6s %-6s %10.1f  %s" $corner $label \
        [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
    }
  }
  read_stage_sdc
  set_case_analysis 0 [get_ports $scan_enable]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc report_clock_stage {file paths} {
  report_stage_timing $file $paths
  tee -file $file -append -quiet {report_clock_skew -digits 1}
  tee -file $file -append -quiet {report_clock_latency -digits 1}
  tee -file $file -append -quiet [list report_checks -path_delay min \
    -group_path_count 5 -digits 1]
}
