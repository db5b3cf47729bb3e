# ============================================================================
# clock_slew.tcl
# The worst clock pins of a level by slew, with the branch of each
# ============================================================================

# STA_LEVEL=rpb_top|rpb_slice STA_CORNER=TT sta -no_init -no_splash -exit -threads 4 scripts/clock_slew.tcl
#
# A report: sign-off judges clock slew on register and macro clock pins,
# and make check-targets judges these tables (clock_net_slew,
# slice_pin_slew). From each clock's source the clock network is followed
# through buffers, inverters and clock gates to its sinks, and each pin on
# it is listed with its slew at the corner, the net it sits on and the
# gate or clock whose branch that net belongs to. The STA_COUNT worst pins
# (10 unless given) are listed twice: of every kind, and of the sinks
# alone (register and macro clock pins), which are the pins that
# sign-off's clock slew counts. On the top, the slew at each slice's
# clock pin is listed as well (${level}_${corner}_slice_pins.tsv); on the
# slice, the slew that its constraints give its clock port, from the
# port driver cell (rpb_slice_${corner}_clock_port.tsv). The report fails
# only when it cannot be made: a missing file, a pin without slew, or
# fewer clock pins than asked for.

proc fail {message} {
  puts "CLOCK SLEW FAIL $::level $::corner: $message"
  exit 1
}

set level  ""
set corner ""
source [file join [file dirname [info script]] sta_design.tcl]

set level  [sta_setting STA_LEVEL ""]
set corner [sta_setting STA_CORNER TT]
set count  [sta_setting STA_COUNT 10]
if {$level ni {rpb_slice rpb_top}} { fail "STA_LEVEL is '$level', not rpb_slice or rpb_top" }
if {$corner ni {SS TT FF}} { fail "STA_CORNER is '$corner', not SS, TT or FF" }

set build       [sta_setting STA_BUILD build]
set netlist     [sta_setting STA_NETLIST $build/$level/7_final.v]
set spef        [sta_setting STA_SPEF    $build/$level/7_final.spef]
set slice_views [sta_setting STA_SLICE_VIEWS $build/rpb_slice/views]
set sdc         [sta_setting STA_SDC     constraints/$level.func.sdc]
set out_dir     [sta_setting STA_OUT     $build/clock_slew]
file mkdir $out_dir

set extra {}
if {$level eq "rpb_top"} { lappend extra $slice_views/rpb_slice_$corner.lib }
read_corner_views $corner $extra
link_netlists $level [list $netlist]
read_parasitics $spef
read_mode_sdc [need $sdc] 1

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} { fail "[get_full_name $pin] has no $property" }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

# rows: pin slew net branch kind
set rows {}
set seen [dict create]
proc visit {net branch} {
  global rows seen
  set name [get_full_name $net]
  if {[dict exists $seen $name]} return
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$direction eq "output"} {
      lappend rows [list [get_full_name $pin] [slew $pin] $name $branch driver]
      continue
    }
    set lib [get_property $cell liberty_cell]
    if {$lib eq "NULL" || $lib eq ""} {
      lappend rows [list [get_full_name $pin] [slew $pin] $name $branch sink]
      continue
    }
    lappend rows [list [get_full_name $pin] [slew $pin] $name $branch \
      [expr {[get_property $lib is_buffer] || [get_property $lib is_inverter] || [string match ICG* $ref] ? "stage" : "sink"}]]
    if {[get_property $lib is_buffer] || [get_property $lib is_inverter]} {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $out]
        if {[llength $next] && $next ne "NULL"} { visit $next $branch }
      }
    } elseif {[string match ICG* $ref] && $port eq "CLK"} {
      set out [get_pins [get_full_name $cell]/GCLK]
      set next [get_nets -quiet -of_objects $out]
      if {[llength $next] && $next ne "NULL"} { visit $next [get_full_name $next] }
    }
  }
}

foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    # A top port's net bears its name; a pin's is found from the pin.
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      set net [get_nets -quiet [get_full_name $source]]
    } else {
      set net [get_nets -quiet -of_objects $source]
    }
    if {![llength $net]} { fail "clock [get_name $clock] has no net at its source" }
    visit $net [get_name $clock]
  }
}
if {[llength $rows] < $count} { fail "[llength $rows] clock pins, fewer than $count" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [lsort -real -decreasing -index 1 $rows]
set sinks [lsearch -all -inline -index 4 $rows sink]
if {[llength $sinks] < $count} { fail "[llength $sinks] clock sinks, fewer than $count" }

# The worst pins of every kind (drivers, tree stages and sinks) and the
# worst sinks alone (register and macro clock pins)
foreach {name list} [list all $rows sinks $sinks] {
  set file $out_dir/${level}_${corner}_$name.tsv
  set out [open $file w]
  puts $out "rank\tpin\tslew_ps\tkind\tnet\tbranch"
  set rank 0
  foreach row [lrange $list 0 [expr {$count - 1}]] {
    lassign $row pin value net branch kind
    incr rank
    puts $out [format "%d\t%s\t%.1f\t%s\t%s\t%s" $rank $pin $value $kind $net $branch]
  }
  close $out
  puts "clock slew: $level at $corner, worst [format %.1f [lindex $list 0 1]] ps of [llength $list] clock pins ($name)"
  set in [open $file]
  puts -nonewline [read $in]
  close $in
}

# ----------------------------------------------------------------------------
# Slice clock pins and the slice's clock port
# ----------------------------------------------------------------------------

# The worst of rising and falling, early and late
proc edge_slew {pin} {
  set worst ""
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} { fail "[get_full_name $pin] has no $property" }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }
  return $worst
}

if {$level eq "rpb_top"} {
  set file $out_dir/${level}_${corner}_slice_pins.tsv
  set out [open $file w]
  puts $out "pin\tslew_ps"
  set found 0
  foreach cell [lsort [lmap inst [get_cells -filter "ref_name == rpb_slice" *] { get_full_name $inst }]] {
    set pin [get_pins $cell/clk]
    puts $out [format "%s\t%.1f" [get_full_name $pin] [edge_slew $pin]]
    incr found
  }
  close $out
  if {$found != 4} { fail "$found slice clock pins, not 4" }
} else {
  set port [get_ports clk]
  if {![llength $port]} { fail "no clock port clk" }
  set file $out_dir/${level}_${corner}_clock_port.tsv
  set out [open $file w]
  puts $out "port\tslew_ps"
  puts $out [format "clk\t%.1f" [edge_slew $port]]
  close $out
}
puts "clock slew: $level at $corner, [expr {$level eq "rpb_top" ? "slice clock pins" : "clock port as constrained"}]"
set in [open $file]
puts -nonewline [read $in]
close $in
