# ============================================================================
# slice_pin_paths.tcl
# Worst slice-pin paths as the top and flat timing read them
# ============================================================================

# STA_LEVEL=rpb_top|flat STA_CORNER=SS|FF sta -no_init -no_splash -exit -threads 4 scripts/slice_pin_paths.tcl
#
# rpb_top times the top on the slice views, as the top's sign-off does, and
# writes the setup and hold slack at every slice pin. flat then times both
# netlists with their parasitics, counting the port budgets from the same
# reference register, and reads the worst path through each of the ten
# worst pins of each check in the top's table, and through the ten worst
# pins of its own. The table gives both readings and their difference.

proc fail {message} {
  puts "PINS FAIL $::level $::corner: [string range $message 0 300]"
  exit 1
}

set level  ""
set corner ""
source [file join [file dirname [info script]] sta_design.tcl]

set level  [sta_setting STA_LEVEL ""]
set corner [sta_setting STA_CORNER ""]
if {$level ni {rpb_top flat}} { fail "STA_LEVEL is '$level', not rpb_top or flat" }
if {$corner ni {SS FF}} { fail "STA_CORNER is '$corner', not SS or FF" }

set top_netlist   [sta_setting STA_TOP_NETLIST   build/rpb_top/7_final.v]
set slice_netlist [sta_setting STA_SLICE_NETLIST build/rpb_slice/7_final.v]
set top_spef      [sta_setting STA_TOP_SPEF      build/rpb_top/7_final.spef]
set slice_spef    [sta_setting STA_SLICE_SPEF    build/rpb_slice/7_final.spef]
set slice_views   [sta_setting STA_SLICE_VIEWS   build/rpb_slice/views]
set out_dir       [sta_setting STA_OUT           build/slice_pins]
set count         [sta_setting STA_COUNT         10]
file mkdir $out_dir
set top_table $out_dir/rpb_top_$corner.tsv

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return inf }
  return [format %.1f $value]
}

if {[catch {

  # --------------------------------------------------------------------------
  # The top on the slice views
  # --------------------------------------------------------------------------

  if {$level eq "rpb_top"} {
    read_corner_views $corner [list [need $slice_views/rpb_slice_$corner.lib]]
    link_netlists rpb_top [list $top_netlist]
    read_parasitics $top_spef
    read_mode_sdc constraints/rpb_top.func.sdc 1
    set reference {}
    foreach clock {clk pclk} {
      lassign [at_mean_arrival $clock] - - - pin
      lappend reference $clock [get_full_name $pin]
    }

    set table [open $top_table.tmp w]
    puts $table [join {pin direction setup hold reference} \t]
    set pins [get_pins -of_objects [get_cells -filter "ref_name == rpb_slice" *]]
    if {[llength $pins] < 4} { fail "no slice pins" }
    set timed 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string match */clk $name]} continue
      set setup [ps [get_property $pin slack_max]]
      set hold  [ps [get_property $pin slack_min]]
      if {$setup ne "inf" || $hold ne "inf"} { incr timed }
      puts $table [join [list $name [get_property $pin direction] $setup $hold $reference] \t]
    }
    close $table
    if {!$timed} { fail "no slice pin is timed" }
    file rename -force $top_table.tmp $top_table
    puts "PINS PASS rpb_top $corner: $timed slice pins timed, port budgets from [dict get $reference clk]"
    exit 0
  }

  # --------------------------------------------------------------------------
  # Flat timing of the top's worst pins
  # --------------------------------------------------------------------------

  set in [open [need $top_table]]
  gets $in header
  set top [dict create]
  set reference {}
  while {[gets $in line] >= 0} {
    lassign [split $line \t] pin direction setup hold reference
    dict set top $pin [dict create setup $setup hold $hold]
  }
  close $in
  if {![dict size $top]} { fail "$top_table has no pins" }

  read_corner_views $corner
  link_netlists rpb_top [list $slice_netlist $top_netlist]
  set slices [flat_slices]
  read_parasitics $top_spef $slices $slice_spef
  set ::port_reference_pins $reference
  read_mode_sdc constraints/rpb_top.func.sdc 1

  # As in flat timing, the slices' other two SRAM types take the 10% of
  # the slice's own constraints.
  set slice_srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late  -cell_delay 1.10 $slice_srams

  proc flat_slack {pin side} {
    set ends [find_timing_paths -path_delay $side -through [get_pins $pin] -group_path_count 1]
    if {![llength $ends]} { return [list inf - -] }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [lindex [$path pins] end]]
    return [list [ps [sta::time_sta_ui [$end slack]]] $start [get_full_name [$path pin]]]
  }

  set out [open $out_dir/paths_$corner.tsv w]
  puts $out [join {check rank pin top_ps flat_ps difference_ps startpoint endpoint} \t]
  foreach {check side} {setup max hold min} {
    set ranked [lsort -real -index 1 [lmap pin [dict keys $top] {
      set value [dict get $top $pin $check]
      if {$value eq "inf"} continue
      list $pin $value
    }]]
    set rank 0
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
      lassign $item pin top_slack
      lassign [flat_slack $pin $side] flat_slack start end
      set difference [expr {$flat_slack eq "inf" ? "-" : [format %.1f [expr {$flat_slack - $top_slack}]]}]
      puts $out [join [list $check [incr rank] $pin $top_slack $flat_slack $difference $start $end] \t]
    }
  }

  # The worst phy_ and dfi_ pin path of each slice
  foreach slice $slices {
    foreach {check side} {setup max hold min} {
      set pins {}
      foreach pin [get_pins -of_objects [get_cells $slice]] {
        if {[regexp {/(phy|dfi)_} [get_full_name $pin]]} { lappend pins $pin }
      }
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      if {![llength $ends]} { fail "no $check path through the phy_ and dfi_ pins of $slice" }
      set end [lindex $ends 0]
      set through {}
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {[string match "$slice/phy_*" $name] || [string match "$slice/dfi_*" $name]} { set through $name }
      }
      set start [get_full_name [lindex [[$end path] pins] end]]
      puts $out [join [list "${check}_edge" $slice $through - [ps [sta::time_sta_ui [$end slack]]] - $start [get_full_name [[$end path] pin]]] \t]
    }
  }
  close $out
  puts "PINS PASS flat $corner: $out_dir/paths_$corner.tsv"

} message]} {
  fail [lindex [split $message \n] 0]
}
