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
proc repair_hold {scan_enable} {
  global clock_hold_cells clock_shift_hold_margin clock_hold_margin clock_hold_buffer_percent
  set freed {}
  foreach cell $clock_hold_cells {
    lappend freed {*}[get_lib_cells */${cell}_*]
  }
  if {[llength $freed]} {
    unset_dont_use $freed
  }
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $clock_shift_hold_margin -max_buffer_percent $clock_hold_buffer_percent
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -hold -hold_margin $clock_hold_margin -max_buffer_percent $clock_hold_buffer_percent
  unset_case_analysis [get_ports $scan_enable]
  if {[llength $freed]} {
    set_dont_use $freed
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_clock_stage {file paths} {
  report_stage_timing $file $paths
  tee -file $file -append -quiet {report_clock_skew -digits 1}
  tee -file $file -append -quiet {report_clock_latency -digits 1}
  tee -file $file -append -quiet [list report_checks -path_delay min \
    -group_path_count 5 -digits 1]
}
