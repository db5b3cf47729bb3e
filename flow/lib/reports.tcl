# ============================================================================
# reports.tcl
# Cell mix, threshold share, pin order and timing reports
# ============================================================================

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

proc count_or_zero {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return 0
}

proc cell_kind {master} {
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  switch -glob -- $name {
    TAPCELL* { return tap }
    FILLER*  { return filler }
    DECAP*   { return filler }
    TIE*     { return tie }
    BUF*     { return buffer }
    HB*      { return buffer }
    INV*     { return inverter }
    ICG*     { return clock_gate }
    SDF*     { return scan_flop }
    DFF*     { return flop }
    DHL*     { return latch }
    DLL*     { return latch }
  }
  return logic
}

proc cell_vt {master} {
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag
  if {![info exists tag]} { return none }
  return $tag
}

# Counts by kind and flavour. logic_cells leaves out macros, buffers and
# ties, as sign-off counts them, and the flavour shares count every
# standard cell but taps and fill.
proc report_cell_mix {file} {
  set counts [dict create]
  set areas [dict create]
  set flavours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $master]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr counts $kind
    dict set areas $kind [expr {[count_or_zero $areas $kind] + $area}]
    if {$kind ni {macro tap filler}} {
      dict incr flavours [cell_vt $master]
    }
  }

  set total 0
  set logic_cells 0
  set cell_area 0.0
  set out [open $file w]
  puts $out [format "%-12s %8s %12s" kind cells area_um2]
  foreach kind [lsort [dict keys $counts]] {
    set count [dict get $counts $kind]
    set area [dict get $areas $kind]
    puts $out [format "%-12s %8d %12.1f" $kind $count $area]
    incr total $count
    if {$kind ni {macro buffer tie}} { incr logic_cells $count }
    if {$kind ni {macro filler}} { set cell_area [expr {$cell_area + $area}] }
  }
  puts $out [format "%-12s %8d" all $total]
  puts $out [format "%-12s %8d" logic_cells $logic_cells]
  puts $out [format "%-12s %8s %12.1f" cell_area "" $cell_area]

  set standard 0
  dict for {tag count} $flavours { incr standard $count }
  puts $out ""
  puts $out [format "%-12s %8s %8s" flavour cells share]
  foreach tag [lsort [dict keys $flavours]] {
    set count [dict get $flavours $tag]
    puts $out [format "%-12s %8d %7.1f%%" $tag $count [expr {100.0 * $count / max($standard, 1)}]]
  }
  close $out
  set in [open $file]
  puts [read $in]
  close $in
  return [expr {100.0 * [count_or_zero $flavours SL] / max($standard, 1)}]
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc write_pin_order {file} {
  set rows {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend rows [list [$bterm getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set out [open $file w]
  puts $out [format "%-28s %-6s %-6s %10s %10s" port edge layer x_um y_um]
  foreach row [lsort -real -index 2 [lsort -real -index 3 $rows]] {
    lassign $row name layer x y
    if {abs($y - $die_y1) < 1.0} {
      set edge north
    } elseif {abs($y - $die_y0) < 1.0} {
      set edge south
    } elseif {abs($x - $die_x0) < 1.0} {
      set edge west
    } else {
      set edge east
    }
    puts $out [format "%-28s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc report_stage_timing {file paths} {
  set out [open $file w]
  puts $out [format "%-16s %10s" figure value]
  puts $out [format "%-16s %10.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "%-16s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "%-16s %10.1f" hold_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $out
  tee -file $file -append -quiet [list report_checks -path_delay max \
    -group_path_count $paths -fields {slew cap fanout} -digits 1]
  tee -file $file -append -quiet [list report_check_types \
    -max_slew -max_capacitance -max_fanout -violators]
}
