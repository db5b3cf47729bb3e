# ============================================================================
# route.tcl
# Global and detailed routing stage
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/reroute.tcl

if {[info exists route_block_views_final]} {
  set block_views_final $route_block_views_final
}
# ----------------------------------------------------------------------------
# Clock nets on the clock layers
# ----------------------------------------------------------------------------

# The global router is given the clock layers for clock nets, yet in
# release 1.2's first run (run 026) it routed the top's branch to slice 3
# (u_slice3_clock_0, two pins, 122 um) with 98 um of its guides on M2,
# where release 1.1 had it on M6; its extracted wire put slice 3's clock
# pin 25 ps after the others, which the tree stage, estimating the branch
# on M5, never saw. In run 038 it left the leaf of each of the slice's four
# record clocks, 57 um from its buffer to its 7 registers, on M3 for the
# most part, and the registers took 65.8 to 67.4 ps of clock slew at TT
# against 60. Each pin's access takes about a gcell on M1 to M3, so a
# clock net, a leaf too, is counted off its layers when its guides below
# the lowest clock layer exceed allowance um a pin plus 10 um. Such nets
# are routed once more, alone, with every layer but the clock layers
# closed; the stage fails if one is still off them.
proc low_guides {net floor} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 0.0
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level == 0 || $level >= $floor} continue
    set box [$guide getBox]
    set low [expr {$low + max([$box dx], [$box dy]) / double($dbu)}]
  }
  return $low
}

proc clock_floor {clock_layers} {
  set lowest [lindex [split $clock_layers -] 0]
  return [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
}

proc clock_layer_misses {clock_layers allowance} {
  set floor [clock_floor $clock_layers]
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
    set low [low_guides $net $floor]
    if {$low > $allowance * $pins + 10} {
      lappend misses [list $net $low $pins]
    }
  }
  return $misses
}

proc relayer_clock_nets {signal_layers clock_layers allowance file} {
  set out [open $file w]
  puts $out "# clock nets with guides below $clock_layers beyond $allowance um a pin plus 10 um"
  puts $out "# net pins low_um_before low_um_after"
  set misses [clock_layer_misses $clock_layers $allowance]
  if {![llength $misses]} {
    puts $out "none"
    close $out
    puts "route: every clock net lies on $clock_layers"
    return
  }
  # The router takes only the listed nets, with every layer but the clock
  # layers closed, and keeps every other net's guides. (Within an
  # incremental round, the driver moved one site and back, or one site
  # alone, left run 026's branch on M2.)
  set before [dict create]
  set_routing_layers -signal $clock_layers -clock $clock_layers
  foreach miss $misses {
    lassign $miss net low pins
    dict set before [$net getName] [list $pins $low]
    grt::add_net_to_route $net
  }
  global_route -verbose
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set after [dict create]
  foreach miss [clock_layer_misses $clock_layers $allowance] {
    lassign $miss net low pins
    dict set after [$net getName] $low
  }
  set floor [clock_floor $clock_layers]
  dict for {name figures} $before {
    lassign $figures pins low
    set left [low_guides [[ord::get_db_block] findNet $name] $floor]
    puts $out [format "%s %d %.1f %.1f" $name $pins $low $left]
    puts [format "route: %s (%d pins) had %.1f um of guides below %s, routed again" $name $pins $low $clock_layers]
  }
  close $out
  if {[dict size $after]} {
    error "route: [dict size $after] clock nets still below $clock_layers: [dict keys $after]"
  }
}

open_stage $build/5_cts.odb $clock_corners
set_thread_count $route_threads

set ::clock_tree_built 1
read_checked_sdc $design_sdc
unset_case_analysis [get_ports $place_scan_enable]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[llength [info procs route_keep_outs]]} {
  route_keep_outs
}
global_route -congestion_iterations 50 -congestion_report_file [report_file 6_route_congestion.rpt] \
  -verbose

# Slew, capacitance and fanout are repaired on the global routes, whose
# wires are longer than placement's estimate, then setup and hold once more
# ahead of the wires. A level may give a layer the capacitance that its
# own extracted wires showed, where the kit's estimate lies under it.
if {[info exists route_layer_capacitance]} {
  foreach {layer resistance capacitance} $route_layer_capacitance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival on these estimates.
read_stage_sdc
unset_case_analysis [get_ports $place_scan_enable]
repair_design -max_wire_length $place_max_wire_length \
  -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_hold $place_scan_enable
detailed_placement
check_placement -verbose -report_file_name [report_file 6_route_legality.txt]
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file 6_route_congestion_late.rpt]
global_connect

relayer_clock_nets $design_signal_layers $design_clock_layers $route_clock_pin_allowance \
  [report_file 6_route_clock_layers.txt]

set_case_analysis 0 [get_ports $place_scan_enable]
estimate_parasitics -global_routing
report_clock_stage [report_file 6_grt_timing.txt] $place_report_paths
unset_case_analysis [get_ports $place_scan_enable]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc [report_file 6_route_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1

# Markers that the router left, each found again by its checker run afresh
# on the database, go back to it for up to route_repair_attempts rounds
# (flow/lib/reroute.tcl). The database is
# written only with no marker left, so that make never takes a routed
# database with faults as done; a failed stage keeps its database under a
# name that no stage reads, for a look at the faults.
set markers_left [route_markers_again [report_file 6_route_drc.rpt] $route_repair_end_iteration \
  $route_repair_attempts $route_repair_halo $route_repair_check_margin \
  [report_file 6_route_repair.log] [report_file 6_route_repair.txt]]
if {$markers_left} {
  write_db $build/6_route_failed.odb
  error "route: $markers_left routing violations left after $route_repair_attempts rounds,\
    see [report_file 6_route_drc.rpt] and [report_file 6_route_repair.txt]"
}

save_stage 6_route
