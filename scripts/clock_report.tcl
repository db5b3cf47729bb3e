# ============================================================================
# clock_report.tcl
# Clock insertion delay and skew per level and flat
# ============================================================================

# STA_LEVEL=rpb_slice|rpb_top|flat STA_CORNER=SS|FF sta -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl

proc fail {message} {
  puts "CLOCK FAIL $::level $::corner: $message"
  exit 1
}

set level  ""
set corner ""
source [file join [file dirname [info script]] sta_design.tcl]

set level  [sta_setting STA_LEVEL ""]
set corner [sta_setting STA_CORNER ""]

if {$level ni {rpb_slice rpb_top flat}} { fail "STA_LEVEL is '$level', not rpb_slice, rpb_top or flat" }
if {$corner ni {SS FF}} { fail "STA_CORNER is '$corner', not SS or FF" }

# STA_STAGE=placed reads netlists written from the placed databases with
# ideal wires, so their clock nets are still unbuffered.
set stage [sta_setting STA_STAGE final]
if {$stage ni {final placed}} { fail "STA_STAGE is '$stage', not final or placed" }

set top_netlist   [sta_setting STA_TOP_NETLIST   build/rpb_top/7_final.v]
set slice_netlist [sta_setting STA_SLICE_NETLIST build/rpb_slice/7_final.v]
set top_spef      [sta_setting STA_TOP_SPEF      build/rpb_top/7_final.spef]
set slice_spef    [sta_setting STA_SLICE_SPEF    build/rpb_slice/7_final.spef]
set slice_views   [sta_setting STA_SLICE_VIEWS   build/rpb_slice/views]
set out_dir       [sta_setting STA_OUT           build/clock_report]
set slice_table   [sta_setting STA_SLICE_TABLE   $out_dir/rpb_slice_$corner.tsv]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Sinks and latencies
# ----------------------------------------------------------------------------

# Latency at a clock pin, midway between its early and late rising arrival,
# so that the derates cancel
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# {kind {latency ...}} for the register and macro clock pins of a clock,
# kind being registers or macros, prefixed with the slice for flat runs.
# Clock gates pass the clock on and are no sinks.
proc sinks {clock} {
  set found [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {ICG*} $cell]} continue
    set kind [expr {[string match {fakeram*} $cell] ? "macros" : "registers"}]
    if {[regexp {^(u_slice\d+)/} $name -> slice]} { set kind "$slice $kind" }
    dict lappend found $kind [latency $pin]
  }
  return $found
}

proc summary {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [dict create count [llength $values] min $low mean $mean max $high skew [expr {$high - $low}]]
}

set rows {}
proc row {clock sinks figures {reference ""}} {
  set offset [expr {$reference eq "" ? "-" : [format %.1f [expr {[dict get $figures mean] - $reference}]]}]
  lappend ::rows [list $::level $::corner $clock $sinks [dict get $figures count] \
                    {*}[lmap key {min mean max skew} { format %.1f [dict get $figures $key] }] $offset]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[catch {

  switch $level {
    rpb_slice {
      read_corner_views $corner
      link_netlists rpb_slice [list $slice_netlist]
      if {$stage eq "final"} { read_parasitics $slice_spef }
      read_mode_sdc constraints/rpb_slice.func.sdc [expr {$stage eq "final"}]
    }
    rpb_top {
      read_corner_views $corner [list $slice_views/rpb_slice_$corner.lib]
      link_netlists rpb_top [list $top_netlist]
      if {$stage eq "final"} { read_parasitics $top_spef }
      read_mode_sdc constraints/rpb_top.func.sdc [expr {$stage eq "final"}]
    }
    flat {
      read_corner_views $corner
      link_netlists rpb_top [list $slice_netlist $top_netlist]
      set slices [flat_slices]
      if {$stage eq "final"} { read_parasitics $top_spef $slices $slice_spef }
      read_mode_sdc constraints/rpb_top.func.sdc [expr {$stage eq "final"}]
    }
  }
  set_propagated_clock [all_clocks]

  # --------------------------------------------------------------------------
  # Rows
  # --------------------------------------------------------------------------

  foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set found [sinks $clock]
    if {![dict exists $found registers]} { fail "$clock reaches no register of the level" }
    set own [summary [dict get $found registers]]
    set reference [expr {$level eq "rpb_slice" ? "" : [dict get $own mean]}]
    row $clock registers $own $reference
    if {[dict exists $found macros]} {
      row $clock macros [summary [dict get $found macros]] $reference
    }

    # Each slice pin adds the slice's own insertion delay at the same
    # corner, read from the slice's table.
    if {$level eq "rpb_top" && $clock eq "clk"} {
      set inside {}
      if {![file readable $slice_table]} { fail "$slice_table does not exist" }
      set stream [open $slice_table]
      foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        if {[lrange $fields 0 3] eq [list rpb_slice $corner clk all]} { set inside [lrange $fields 5 7] }
      }
      close $stream
      if {[llength $inside] != 3 || ![string is double -strict [lindex $inside 0]]} {
        fail "$slice_table gives no insertion delay of clk at $corner"
      }
      lassign $inside inside_min inside_mean inside_max
      set pins [lmap pin [get_pins u_slice*/clk] { latency $pin }]
      if {[llength $pins] != 4} { fail "[llength $pins] slice clock pins, not 4" }
      set at_pins [summary $pins]
      row $clock "slice pins" $at_pins $reference
      set low  [expr {[dict get $at_pins min] + $inside_min}]
      set high [expr {[dict get $at_pins max] + $inside_max}]
      set mean [expr {[dict get $at_pins mean] + $inside_mean}]
      row $clock "slice sinks" [dict create count 4 min $low mean $mean max $high skew [expr {$high - $low}]] $reference
    }

    if {$level eq "flat"} {
      foreach slice $slices {
        set values {}
        foreach kind {registers macros} {
          if {[dict exists $found "$slice $kind"]} { lappend values {*}[dict get $found "$slice $kind"] }
        }
        if {[llength $values]} { row $clock "$slice sinks" [summary $values] $reference }
      }
    }

    set every {}
    dict for {kind values} $found { lappend every {*}$values }
    row $clock all [summary $every] $reference
  }

} message]} {
  fail [lindex [split $message \n] 0]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set header {level corner clock sinks count min_ps mean_ps max_ps skew_ps offset_ps}
set table [open $out_dir/${level}_$corner.tsv w]
puts $table [join $header \t]
foreach entry $rows {
  puts $table [join $entry \t]
}
close $table

set format "%-9s %-3s %-5s %-16s %7s %9s %9s %9s %9s %9s"
puts [format $format {*}$header]
foreach entry $rows {
  puts [format $format {*}$entry]
}
if {$stage eq "placed"} {
  puts "CLOCK PASS $level $corner, placed netlists without a clock tree"
} else {
  puts "CLOCK PASS $level $corner"
}
exit 0
