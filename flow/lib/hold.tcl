# ============================================================================
# hold.tcl
# Timing ECO on the routed database by threshold-voltage swaps
# ============================================================================

# The route stage repairs hold on global-route estimates, and the extracted
# wires then differ by a few picoseconds at some endpoints. This stage reads
# the routed wires' parasitics at each corner and mends what is left by
# swapping cells on the failing paths to another threshold-voltage flavour.
# The kit's flavours of a cell share its outline and pins, so no wire
# changes and the routed database, with the router's patches, stays as the
# router left it.
#
# A hold miss takes slower flavours (SLVT to LVT to RVT) on its data path,
# a setup miss faster ones, and a swap stays only if the other check still
# has its margin at every pin of the cell.

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/reports.tcl

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches from the database, so the
# wires are extracted in a session of its own, which saves nothing. One set
# of extraction rules serves every corner of the kit.
if {[info exists ::env(HOLD_EXTRACT_ONLY)]} {
  open_stage $build/6_route.odb
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/6_hold.spef.tmp
  file rename -force $build/6_hold.spef.tmp $build/6_hold.spef
  exit 0
}
file delete $build/6_hold.spef
exec env HOLD_EXTRACT_ONLY=1 openroad -no_init -exit -threads 4 [info script] \
  > $build/logs/6_hold_extract.log 2>@1
if {![file exists $build/6_hold.spef]} {
  error "hold: the extraction session wrote no SPEF; see logs/6_hold_extract.log"
}

if {[info exists route_block_views_final]} {
  set block_views_final $route_block_views_final
}
open_stage $build/6_route.odb $clock_corners

# The SDC follows the parasitics, as in sign-off: its port budgets count
# from the mean clock arrival on these wires. Shift paths are mended too:
# scan_en is left free here, as in the stages before, and held at 0 only
# for the reports.
foreach corner $clock_corners {
  read_spef -corner $corner $build/6_hold.spef
}
set ::clock_tree_built 1
read_stage_sdc
unset_case_analysis [get_ports $place_scan_enable]

# A level with a port margin above its internal one lowers its ports'
# minimum delays by the difference while it mends hold (flow/lib/clock.tcl).
set_port_hold_extra [port_hold_extra $hold_margin hold_port_margin]
unset_case_analysis [get_ports $place_scan_enable]

# Worst slack over both corners: setup binds at SS and hold at FF. It is
# read from the worst path rather than the timer's running worst slack,
# which was seen stale after master swaps within a session.
proc eco_worst {check} {
  set end [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} { return INF }
  return [format %.1f [sta::time_sta_ui [$end slack]]]
}

proc eco_figures {label} {
  return [format "%-8s setup %7s ps  hold %7s ps" $label [eco_worst max] [eco_worst min]]
}

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# The flavours from slowest to fastest, by the tag that ends a cell's name
set eco_flavours {R L SL}

proc eco_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    return $tag
  }
  return ""
}

# The next flavour of a cell towards slower (step -1) or faster (step 1),
# among the flavours that the level uses, or "" at the end.
proc eco_next_master {master step} {
  global eco_flavours design_vts
  set tag [eco_flavour $master]
  if {$tag eq ""} { return "" }
  set used {}
  foreach vt $design_vts {
    lappend used [kit_vt_tag $vt]
  }
  set index [expr {[lsearch -exact $eco_flavours $tag] + $step}]
  while {$index >= 0 && $index < [llength $eco_flavours]} {
    set next_tag [lindex $eco_flavours $index]
    if {$next_tag in $used} {
      set next [regsub {_(R|L|SL)$} $master _$next_tag]
      if {[llength [get_lib_cells -quiet */$next]]} {
        return $next
      }
    }
    incr index $step
  }
  return ""
}

# Clock gates, latches, clock cells and macros are never swapped; a scan
# flop is, as the start of a path.
proc eco_swappable {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[regexp {^(DFF|ICG|DHL|DLL|TAP|TIE|FILL|DECAP|fakeram)} $master]} { return 0 }
  if {[string match *clock* [get_property $inst name]]} { return 0 }
  return [expr {[eco_flavour $master] ne ""}]
}

# Swaps an instance to another master through the database, which keeps
# every corner's view of the cell; the timer follows the change.
proc eco_replace {inst master} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {![$db_inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "eco: [get_full_name $inst] could not take $master"
  }
}

# ----------------------------------------------------------------------------
# Hardened blocks' clock branches on the extracted wires
# ----------------------------------------------------------------------------

# A level with hardened blocks balances their clock branches at the tree
# stage on estimated wires, each to within a tolerance of the top
# registers' mean, so the blocks' pins can be that far apart, and a
# branch routed off its estimate comes later still: in release 1.2's first
# run (run 026) slice 3's, whose first stage the router put on M2,
# reached its clock pin 33.2 ps after the earliest slice at SS.
# Here the pins' arrivals are read on the extracted wires, at SS (late,
# nominal) and FF (early, nominal), and while they spread over more than
# hold_branch_tolerance ps at either corner, branch buffers take another
# flavour. A swap keeps the cell's outline and pins, so no wire changes.
# The branch buffers are the cells named <block>_clock_buffer_<n>.
proc branch_pin_arrivals {pins} {
  global derate
  set arrivals [dict create]
  foreach pin $pins {
    set object [get_pins $pin]
    set late  [get_property $object arrival_max_rise]
    set early [get_property $object arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      error "hold: $pin has no clock arrival"
    }
    dict set arrivals $pin [list [expr {$late / (1.0 + $derate)}] [expr {$early / (1.0 - $derate)}]]
  }
  return $arrivals
}

# {corner spread earliest latest} of the corner whose pins spread most
proc branch_spread {arrivals} {
  set worst {}
  foreach corner {SS FF} index {0 1} {
    set values [lmap pin [dict keys $arrivals] { lindex [dict get $arrivals $pin] $index }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set earliest ""
    set latest ""
    dict for {pin value} $arrivals {
      if {[lindex $value $index] == $low} { set earliest $pin }
      if {[lindex $value $index] == $high} { set latest $pin }
    }
    if {![llength $worst] || $high - $low > [lindex $worst 1]} {
      set worst [list $corner [expr {$high - $low}] $earliest $latest]
    }
  }
  return $worst
}

proc branch_buffers {pin} {
  set block_name [lindex [split $pin /] 0]
  set buffers [get_cells -quiet ${block_name}_clock_buffer_*]
  # From the pin back to the port
  return [lsort -decreasing -dictionary [lmap buffer $buffers { get_full_name $buffer }]]
}

proc balance_branches {blocks clock tolerance file} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $blocks} { lappend pins [$inst getName]/$clock }
  }
  set out [open $file w]
  puts $out "# block clock pins on the extracted wires, nominal arrival in ps at SS (late) and FF (early)"
  set arrivals [branch_pin_arrivals $pins]
  dict for {pin value} $arrivals { puts $out [format "before %-14s SS %6.1f  FF %6.1f" $pin {*}$value] }
  set buffers {}
  foreach pin $pins { lappend buffers {*}[branch_buffers $pin] }
  set swaps 0
  # Each round tries every branch buffer one flavour faster and one
  # slower, and keeps the swap that narrows the larger of the two
  # corners' spreads most; it stops within the tolerance or when no swap
  # narrows it.
  for {set round 0} {$round < 24} {incr round} {
    lassign [branch_spread $arrivals] corner spread earliest latest
    puts $out [format "round %2d: spread %.1f ps at %s, earliest %s, latest %s" $round $spread $corner $earliest $latest]
    if {$spread <= $tolerance} break
    set best ""
    set best_spread $spread
    foreach name $buffers {
      set inst [get_cells $name]
      set master [get_property [get_lib_cells -of_objects $inst] name]
      foreach step {1 -1} {
        set next [eco_next_master $master $step]
        if {$next eq ""} continue
        eco_replace $inst $next
        set trial [lindex [branch_spread [branch_pin_arrivals $pins]] 1]
        eco_replace $inst $master
        if {$trial < $best_spread - 0.05} {
          set best_spread $trial
          set best [list $name $next]
        }
      }
    }
    if {$best eq ""} {
      puts $out "no swap narrows the spread"
      break
    }
    eco_replace [get_cells [lindex $best 0]] [lindex $best 1]
    incr swaps
    puts $out "  swap [lindex $best 0] to [lindex $best 1]"
    set arrivals [branch_pin_arrivals $pins]
  }
  dict for {pin value} $arrivals { puts $out [format "after  %-14s SS %6.1f  FF %6.1f" $pin {*}$value] }
  lassign [branch_spread $arrivals] corner spread
  puts $out [format "spread %.1f ps at %s after %d swaps (tolerance %.1f ps)" $spread $corner $swaps $tolerance]
  close $out
  puts [format "hold: block clock pins within %.1f ps at %s after %d branch buffer swaps" $spread $corner $swaps]
}

# Worst slack of a check at the cell's pins, in ps
proc eco_cell_slack {inst min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { return $port }
  return [get_pins $name]
}

proc eco_endpoint_slack {endpoint check} {
  return [get_property [eco_object $endpoint] [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
}

# The driving cells of the worst path to an endpoint, nearest the endpoint
# first, back to the register or port that launches it. Names only: a path
# object is stale once timing changes.
proc eco_path_cells {endpoint check} {
  set end [lindex [find_timing_paths -path_delay $check -to [eco_object $endpoint]] 0]
  set names {}
  if {$end eq ""} { return $names }
  foreach pin [[$end path] pins] {
    lappend names [get_full_name $pin]
  }
  set cells {}
  foreach name [lrange $names 1 end] {
    if {[llength [get_ports -quiet $name]]} break
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $inst] name]
    # The launching scan flop is the last cell a path offers: its flavours
    # share outline and pins as well, and its clock pin load is the same.
    if {[regexp {^SDF} $master]} {
      lappend cells [get_full_name $inst]
      break
    }
    if {[regexp {^(DFF|ICG|DHL|DLL)} $master] || [eco_flavour $master] eq ""} break
    if {[eco_swappable $inst]} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

# Mends the endpoints whose slack of one check (min or max) lies under its
# margin, in ps. Returns the number of swaps that stayed.
proc eco_swap_paths {check margin other_margin rounds} {
  set step [expr {$check eq "min" ? -1 : 1}]
  set other [expr {$check eq "min" ? "max" : "min"}]
  set label [expr {$check eq "min" ? "hold" : "setup"}]
  set kept 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay $check -slack_max $margin \
        -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
      lappend endpoints [get_full_name [$end pin]]
    }
    puts "eco: round $round, [llength $endpoints] endpoints under the $label margin"
    if {![llength $endpoints]} break
    set swaps 0
    foreach endpoint $endpoints {
      if {[eco_endpoint_slack $endpoint $check] >= $margin} continue
      foreach name [eco_path_cells $endpoint $check] {
        set inst [get_cells $name]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        set next [eco_next_master $master $step]
        if {$next eq "" || [dict exists $tried $name,$next]} continue
        dict set tried $name,$next 1
        set before [eco_endpoint_slack $endpoint $check]
        eco_replace $inst $next
        set after [eco_endpoint_slack $endpoint $check]
        if {$after <= $before || [eco_cell_slack $inst $other] < $other_margin} {
          eco_replace $inst $master
          continue
        }
        incr swaps
        puts [format "eco: %s %s -> %s, %s at %s %.1f -> %.1f ps" $name $master $next \
          $label $endpoint $before $after]
        if {$after >= $margin} break
      }
    }
    incr kept $swaps
    if {!$swaps} break
  }
  return $kept
}

if {[info exists hold_branch_tolerance] && [info exists design_blocks]} {
  balance_branches $design_blocks $design_clock $hold_branch_tolerance [report_file 6_hold_branches.txt]
}

set figures [list [eco_figures before]]
puts [lindex $figures end]

set setup_swaps [eco_swap_paths max $hold_setup_margin $hold_margin $hold_rounds]
# A level whose ports' hold binds at more than one corner mends hold with
# each corner's reference registers in turn (flow/lib/clock.tcl).
set hold_swaps 0
foreach corner [reference_corners] {
  read_reference_sdc $corner $place_scan_enable
  incr hold_swaps [eco_swap_paths min $hold_margin $hold_setup_margin $hold_rounds]
}

lappend figures [eco_figures after]
lappend figures [format "swaps    setup %d  hold %d" $setup_swaps $hold_swaps]
puts [join [lrange $figures end-1 end] \n]
set out [open [report_file 6_hold_figures.txt] w]
puts $out [join $figures \n]
close $out

save_stage 6_hold

# The reports read the ports at their own budgets, as sign-off does.
set_port_hold_extra 0
set_case_analysis 0 [get_ports $place_scan_enable]
report_clock_stage [report_file 6_hold_timing.txt] $place_report_paths
report_port_hold [report_file 6_hold_ports.txt] $place_scan_enable
