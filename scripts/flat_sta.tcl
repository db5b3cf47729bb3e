# ============================================================================
# flat_sta.tcl
# Flat timing of rpb_top through its slices
# ============================================================================

# STA_MODE=func|shift STA_CORNER=SS|FF sta -no_init -no_splash -exit -threads 4 scripts/flat_sta.tcl

proc fail {message} {
  puts "FLAT FAIL $::label: $message"
  exit 1
}

proc progress {what} {
  puts "flat_sta: $what at [expr {[clock seconds] - $::started}] s"
}

set label   ""
set started [clock seconds]
source [file join [file dirname [info script]] sta_design.tcl]

# The register of the top's own, the SRAMs and the slices' registers left
# out, nearest to their mean arrival of a rising edge at the session's
# corner, the first by name on a tie, as at_mean_arrival of the SDC takes
# it in the top's sign-off; and how far its arrival lies from that of the
# register that the SDC took among all sinks.
proc top_reference_register {clock} {
  if {![llength [get_clocks -quiet $clock]]} { error "$clock is no clock of the SDC" }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} { error "clock $clock has [dict size $means] corners of arrival, not 1" }
  set arrivals [dict create]
  set all_sum 0.0
  set all_count 0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set time [lindex [dict values [dict get $rising $name]] 0]
    set full [sta::get_full_name $pin]
    set all_sum [expr {$all_sum + $time}]
    incr all_count
    if {[llength [split $full /]] != 2} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set arrivals $full $time
  }
  if {![dict size $arrivals]} { error "clock $clock reaches no register of the top upright" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked {}
  dict for {full time} $arrivals { lappend ranked [list [expr {abs($time - $mean)}] $full $time] }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off full time
  set all_mean [expr {$all_sum / $all_count}]
  set all_best ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set t [lindex [dict values [dict get $rising $name]] 0]
    if {$all_best eq "" || abs($t - $all_mean) < abs($all_best - $all_mean)} { set all_best $t }
  }
  return [list $full [sta::time_sta_ui [expr {$time - $all_best}]]]
}

set mode    [sta_setting STA_MODE ""]
set corner  [sta_setting STA_CORNER ""]
set label   "$mode $corner"
if {$mode ni {func shift}} { fail "STA_MODE is '$mode', not func or shift" }
if {$corner ni {SS FF}} { fail "STA_CORNER is '$corner', not SS or FF" }

# STA_STAGE=placed times netlists written from the placed databases, which
# have neither routes nor a clock tree, with ideal wires and clocks. Its
# figures only show that the script runs.
set stage [sta_setting STA_STAGE final]
if {$stage ni {final placed}} { fail "STA_STAGE is '$stage', not final or placed" }

set top_netlist   [sta_setting STA_TOP_NETLIST   build/rpb_top/7_final.v]
set slice_netlist [sta_setting STA_SLICE_NETLIST build/rpb_slice/7_final.v]
set top_spef      [sta_setting STA_TOP_SPEF      build/rpb_top/7_final.spef]
set slice_spef    [sta_setting STA_SLICE_SPEF    build/rpb_slice/7_final.spef]
set out_dir       [sta_setting STA_OUT           build/flat_sta]
file mkdir $out_dir
set stem $out_dir/${mode}_$corner

if {[catch {

  # --------------------------------------------------------------------------
  # Design
  # --------------------------------------------------------------------------

  read_corner_views $corner
  link_netlists rpb_top [list $slice_netlist $top_netlist]
  set slices [flat_slices]
  progress "linked"

  if {$stage eq "final"} {
    read_parasitics $top_spef $slices $slice_spef
    progress "parasitics read"
  }

  set sdc [sta_setting STA_SDC constraints/rpb_top.$mode.sdc]
  read_mode_sdc $sdc [expr {$stage eq "final"}]

  # The SDC's port budgets count from the register nearest the mean clock
  # arrival. Here that mean would take the slices' registers too, which
  # the top's own sign-off and the block's views (make handoff) leave out,
  # since they time each slice as a block: in release 1.2's second run
  # (run 028) the slices' registers sat 24 to 36 ps after the top's at SS,
  # and every top port path lost 25.2 ps that no other timing of the block
  # saw. The ports keep the block's budgets: the SDC is read again with the
  # register that the top's sign-off takes, the nearest to the mean of the
  # top's own registers, SRAMs and slices left out.
  set reference_clocks [sta_setting STA_REFERENCE_CLOCKS {clk pclk}]
  foreach clock $reference_clocks {
    if {![llength [get_clocks -quiet $clock]]} { error "$clock is no clock of the SDC" }
  }
  if {$stage eq "final"} {
    set pins [dict create]
    foreach clock $reference_clocks {
      lassign [top_reference_register $clock] pin shift
      dict set pins $clock $pin
      puts [format "flat_sta: port budgets of %s count from %s, %+.1f ps from the register nearest the mean of every sink" \
              $clock $pin $shift]
    }
    set ::port_reference_pins $pins
    read_mode_sdc $sdc 1
  }

  # The top's constraints double the derate of its own SRAM type alone.
  # The slices' other two SRAMs have only a typical view too, so they take
  # the same 10% as in the slice's own constraints.
  set slice_srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late  -cell_delay 1.10 $slice_srams

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  proc ps {seconds} {
    if {abs($seconds) > 1e-3} { return inf }
    return [format %.1f [sta::time_sta_ui $seconds]]
  }

  proc least {ends {worst inf}} {
    foreach end $ends {
      set slack [ps [$end slack]]
      if {$slack ne "inf" && ($worst eq "inf" || $slack < $worst)} { set worst $slack }
    }
    return $worst
  }

  set figures [dict create]
  foreach {side name} {max setup min hold} {
    dict set figures ${name}_wns  [ps [sta::worst_slack_cmd $side]]
    dict set figures ${name}_tns  [ps [sta::total_negative_slack_cmd $side]]
    dict set figures ${name}_viol [sta::endpoint_violation_count $side]
  }

  # Hold within each slice, which the slice closes on its own with 6 ps
  # of margin against this figure
  set slice_hold inf
  foreach slice $slices {
    set inside [get_cells $slice/*]
    set slice_hold [least [find_timing_paths -path_delay min -from $inside -to $inside] $slice_hold]
  }
  dict set figures slice_hold $slice_hold

  # Worst paths between top logic and slices, in both directions. The
  # dfi_ and phy_ pins lead to ports through buffers alone.
  set boundary {}
  foreach pin [get_pins -of_objects [get_cells $slices]] {
    set name [get_full_name $pin]
    if {![string match {*/dfi_*} $name] && ![string match {*/phy_*} $name]} {
      lappend boundary $pin
    }
  }
  foreach {side name} {max setup min hold} {
    dict set figures boundary_$name [least [find_timing_paths -path_delay $side -through $boundary]]
  }
  progress "slack found"

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------

  set fields {slew cap fanout}
  report_checks -path_delay max -group_path_count 10 -fields $fields -digits 1 > $stem.setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields $fields -digits 1 > $stem.hold.rpt
  report_checks -path_delay max -through $boundary -group_path_count 5 -fields $fields -digits 1 \
    > $stem.boundary_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 5 -fields $fields -digits 1 \
    > $stem.boundary_hold.rpt

  set columns {setup_wns setup_tns setup_viol hold_wns hold_tns hold_viol slice_hold boundary_setup boundary_hold}
  set table [open $stem.tsv w]
  puts $table [join [concat mode corner stage $columns seconds] \t]
  puts $table [join [concat $mode $corner $stage [lmap column $columns { dict get $figures $column }] \
                       [expr {[clock seconds] - $started}]] \t]
  close $table

} message]} {
  fail [lindex [split $message \n] 0]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "%-6s %-3s  setup %8s ps  tns %10s ps  %6d ends  hold %8s ps  tns %10s ps  %6d ends  slice hold %s ps" \
        $mode $corner [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures setup_viol] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] [dict get $figures hold_viol] $slice_hold]

# The slacks are rounded to 0.1 ps, so a miss of under 0.05 ps reads
# -0.0; the count of violating endpoints decides as well (release 1.2's
# first run passed one such hold miss at FF).
set negative {}
foreach {name count} {setup_wns setup_viol hold_wns hold_viol} {
  set value [dict get $figures $name]
  if {$value eq "inf"} { fail "no path is timed for $name" }
  if {$value < 0 || [dict get $figures $count] > 0} {
    lappend negative "$name $value ps at [dict get $figures $count] endpoints"
  }
}
if {[llength $negative]} { fail [join $negative ", "] }
if {$stage eq "placed"} {
  puts "FLAT PASS $label, placed netlists with ideal wires and clocks"
} else {
  puts "FLAT PASS $label"
}
exit 0
