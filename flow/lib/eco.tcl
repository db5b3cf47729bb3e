# ============================================================================
# eco.tcl
# Cell ECO on the routed database
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/spares.tcl
source $::env(FLOW_LIB)/spare_eco.tcl
source $::env(FLOW_LIB)/reroute.tcl

set stage_start [clock seconds]

if {[info exists route_block_views_final]} {
  set block_views_final $route_block_views_final
}
open_stage $build/6_hold.odb $clock_corners
suppress_message STA 1111
set_thread_count $eco_threads
set block [ord::get_db_block]

# The hold stage extracted the routed wires, and its flavour swaps left
# every wire as it was. The SDC follows the parasitics, as in sign-off:
# its port budgets count from the mean clock arrival on these wires.
foreach corner $clock_corners {
  read_spef -corner $corner $build/6_hold.spef
}
set ::clock_tree_built 1
read_stage_sdc
unset_case_analysis [get_ports $place_scan_enable]

# A level with a port margin above its internal one lowers its ports'
# minimum delays by the difference while it mends hold (flow/lib/clock.tcl).
set_port_hold_extra [port_hold_extra $eco_hold_margin eco_port_hold_margin]
unset_case_analysis [get_ports $place_scan_enable]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Setup, hold and the hold endpoints under the margin at each corner, then
# the slew and capacitance limits over both corners, in ps.
proc eco_figures {label} {
  global clock_corners eco_hold_margin
  set lines {}
  foreach corner $clock_corners {
    set short [find_timing_paths -corner $corner -path_delay min -slack_max $eco_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend lines [format "%-7s %-6s %10.1f %10.1f %10.1f %10d" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [llength $short]]
  }
  lappend lines [format "%-7s %-6s %10d %10d %10.1f" $label limits [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_slew_check_slack]]
  return $lines
}

set figures [eco_figures before]
puts [join $figures \n]

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire count] [$wire length]]
}

set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  dict set old_nets [$net getName] [list [net_pins $net] [wire_shape $net]]
}
set old_shapes [dict map {name value} $old_nets { lindex $value 1 }]

# Which edit added each new cell
set cause [dict create]
proc mark_new_cells {label} {
  global block old_cells cause
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name] && ![dict exists $cause $name]} {
      dict set cause $name $label
    }
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The global router takes the route stage's settings again, so that the
# changed nets get guides like their neighbours'.
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[llength [info procs route_keep_outs]]} {
  route_keep_outs
}
remove_fillers
global_route -start_incremental

# Logic change
if {$eco_edit_script ne ""} {
  source $eco_edit_script
  mark_new_cells edit
}

# Slew and capacitance. A metal-only change adds no cell, so its slew is
# judged on the extracted wires after routing.
if {!$eco_spares_only} {
  repair_design -max_wire_length $place_max_wire_length \
    -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  mark_new_cells slew
}

# Hold. Each endpoint under the margin gets delay cells at its own pin, one
# at a time while it still misses and while setup keeps its margin there.
# A cell that costs setup its margin is taken out by hand: remove_buffers
# strips every buffer of the design when its list matches nothing.
proc remove_hold_cell {name} {
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# A level whose ports' hold binds at more than one corner mends hold with
# each corner's reference registers in turn (flow/lib/clock.tcl).
set hold_ports {}
foreach corner [reference_corners] {
  read_reference_sdc $corner $place_scan_enable
  set short {}
  foreach end [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend short [get_full_name [$end pin]]
  }
  foreach name $short {
    if {[llength [get_ports -quiet $name]]} {
      lappend hold_ports $name
      continue
    }
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    set cells 0
    while {$cells < $eco_hold_cells_max && [get_property $pin slack_min] < $eco_hold_margin} {
      if {$eco_spares_only} {
        set cell [spare_insert_at_pin $name $eco_hold_spare_family]
        if {$cell eq ""} {
          puts "eco: no $eco_hold_spare_family spare left for $name"
          break
        }
        if {[get_property $pin slack_max] < $eco_setup_margin} {
          spare_release $cell
          break
        }
      } else {
        set cell [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
          -buffer_name eco_hold -net_name eco_hold_net]
        if {[get_property $pin slack_max] < $eco_setup_margin} {
          remove_hold_cell [get_full_name $cell]
          break
        }
      }
      incr cells
    }
    puts [format "eco: hold at %s %.1f -> %.1f ps with %d cells" $name $before \
      [get_property $pin slack_min] $cells]
  }
}
set hold_ports [lsort -unique $hold_ports]
mark_new_cells hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Every cell that was there and kept its master is locked, so that only new
# and resized cells move. Each gets its own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $old_cells $name] 0]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [report_file 6_eco_legality.txt]

set added {}
set resized {}
set moved {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $old_cells $name] master location
  set swapped [expr {[[$inst getMaster] getName] ne $master}]
  if {$swapped} {
    lappend resized $inst
  }
  if {[$inst getLocation] ne $location} {
    lappend moved $inst
    if {!$swapped} {
      lappend strays $name
    }
  }
}
set removed 0
dict for {name value} $old_cells {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net loses its wires when its pins changed or a cell on it moved or took
# another master, so that the router connects it again. Every other net
# keeps its wires, which the router takes as they are.
set shifted [dict create]
foreach inst [concat $moved $resized] {
  dict set shifted [$inst getName] 1
}
set rerouted [dict create]
foreach net [$block getNets] {
  if {![signal_net $net]} continue
  set name [$net getName]
  set changed [expr {![dict exists $old_nets $name]}]
  if {!$changed} {
    set changed [expr {[net_pins $net] ne [lindex [dict get $old_nets $name] 0]}]
  }
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $shifted [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    dict set rerouted $name 1
  }
}

unroute [dict keys $rerouted]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets to reroute" \
  [llength $added] [llength $resized] [llength $moved] $removed [dict size $rerouted]]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file [report_file 6_eco_congestion.rpt]

# Kept nets route without their non-default rules, which they get back
# afterwards (flow/lib/reroute.tcl).
lift_rules $rerouted

set touched_cells [dict create]
foreach inst [concat $added $moved] {
  dict set touched_cells [$inst getName] 1
}

# A round routes every net without wires. Each marker left, on a
# rerouted net, on a new or moved cell or elsewhere, sends each signal net
# in it, kept ones too, back to the router with its guides for another
# round, together with every other signal net that passes within the halo
# of it, the halo growing by its first size each round. A marker counts
# only when the router's checker, run afresh on the database over its box
# widened by eco_route_check_margin um, finds it again
# (flow/lib/reroute.tcl). A kept net whose wires the router changed goes
# back with its guides the same way, so that it is routed within them.
# Markers on changed nets and cells and markers elsewhere are counted
# apart, and the stage fails on either. A pin whose old wire blocks its
# access points stops the router (DRT-1231) even on a kept net, and that
# net gets a round of its own the same way.
set reasons [dict create]
dict for {name value} $rerouted {
  dict set reasons $name changed
}
set route_log [report_file 6_eco_route.log]
set route_minutes 0.0
for {set round 1} {1} {incr round} {
  hold_guides
  set start [clock seconds]
  set failed [catch {tee -file $route_log [list detailed_route -output_drc [report_file 6_eco_drc.rpt] \
      -droute_end_iter $eco_route_end_iteration -verbose 1]} message]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set route_minutes [expr {$route_minutes + $minutes}]

  if {$failed} {
    set names [access_nets $route_log]
    if {![llength $names]} {
      error "eco: detailed routing failed: $message"
    }
    set reason "pin access"
  } else {
    set violations 0
    set old_violations 0
    set markers [read_markers [report_file 6_eco_drc.rpt]]
    set router_violations [llength $markers]
    if {$router_violations} {
      set markers [confirm_markers $markers $build/6_eco_check.odb [report_file 6_eco_drc_fresh.rpt] \
        $eco_route_check_margin]
    }
    foreach marker $markers {
      lassign $marker nets cells box
      set own 0
      foreach name $nets {
        if {[dict exists $rerouted $name]} { set own 1 }
      }
      foreach name $cells {
        if {[dict exists $touched_cells $name]} { set own 1 }
      }
      if {$own} {
        incr violations
      } else {
        incr old_violations
      }
    }
    set names [marker_nets $markers [expr {$eco_route_halo * $round}]]
    # A kept net whose rule is lifted reads another wire length until the
    # rule is back, so it is left out here and judged by the list of kept
    # nets whose wires changed, after the rules are back.
    set moved_nets [moved_nets $old_shapes [dict merge $rerouted $lifted_rules]]
    puts [format "eco: round %d took %.1f min, %d violations, %d elsewhere (%d markers of the router),\
      %d kept nets moved" $round $minutes $violations $old_violations $router_violations [llength $moved_nets]]
    if {!$violations && !$old_violations && ![llength $moved_nets]} break
    set reason marker
    foreach name $moved_nets {
      if {![dict exists $rerouted $name]} {
        dict set rerouted $name 1
        dict set reasons $name moved
      }
    }
    set names [lsort -unique [concat $names $moved_nets]]
  }

  if {$round > $eco_route_attempts || ![llength $names]} {
    if {$failed} {
      error "eco: detailed routing failed: $message"
    }
    break
  }
  puts "eco: round $round leaves [join $names {, }] ($reason), routing them again"
  foreach name $names {
    if {![dict exists $rerouted $name]} {
      dict set rerouted $name 1
      dict set reasons $name $reason
    }
  }
  restore_rules $names
  unroute $names
  restore_guides $names
}
set route_rounds $round
set rules_lifted [dict size $lifted_rules]
restore_guides [dict keys $held_guides]
restore_rules [dict keys $lifted_rules]
global_connect

# Rerouted nets that the router left without wires
set open_nets {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}

# The kit's LEF has no antenna rules and its library no diode cell, so the
# check finds nothing to repair here. The layers with rules are counted to
# show it.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr antenna_layers }
}
set antennas [check_antennas -report_file [report_file 6_eco_antennas.txt]]

# Wires of the nets that were not rerouted, against their state before
set disturbed {}
dict for {name value} $old_nets {
  if {[dict exists $rerouted $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[wire_shape $net] ne [lindex $value 1]} {
    lappend disturbed $name
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc write_list {file title rows} {
  set out [open [report_file $file] w]
  puts $out $title
  foreach row $rows {
    puts $out $row
  }
  close $out
}

set rows {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set name [$inst getName]
  lappend rows [format "%-8s %-40s %-24s %10.3f %10.3f" added $name [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}
foreach inst $resized {
  set name [$inst getName]
  lappend rows [format "%-8s %-40s %-24s from %s" resized $name [[$inst getMaster] getName] \
    [lindex [dict get $old_cells $name] 0]]
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  lassign [lindex [dict get $old_cells [$inst getName]] 1] x0 y0
  lappend rows [format "%-8s %-40s %-24s %10.3f %10.3f from %.3f %.3f" moved [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [microns $x0] [microns $y0]]
}
write_list 6_eco_cells.txt [format "%-8s %-40s %-24s %10s %10s" change cell master x_um y_um] $rows

set rows {}
foreach name [lsort [dict keys $rerouted]] {
  lappend rows [format "%-60s %s" $name [dict get $reasons $name]]
}
write_list 6_eco_nets.txt [format "%-60s %s" net reason] $rows
write_list 6_eco_disturbed.txt "nets not rerouted whose wires changed" $disturbed
report_spares [report_file 6_eco_spares.txt]

set reason_counts [dict create]
dict for {name reason} $reasons {
  dict incr reason_counts $reason
}

set counts [dict create]
foreach name [dict keys $cause] {
  if {[$block findInst $name] ne "NULL"} {
    dict incr counts [dict get $cause $name]
  }
}
set summary [list \
  [format "%-24s %8d" cells_added [llength $added]] \
  [format "%-24s %8d" cells_added_edit [count_or_zero $counts edit]] \
  [format "%-24s %8d" cells_added_slew [count_or_zero $counts slew]] \
  [format "%-24s %8d" cells_added_hold [count_or_zero $counts hold]] \
  [format "%-24s %8d" cells_resized [llength $resized]] \
  [format "%-24s %8d" cells_moved [llength $moved]] \
  [format "%-24s %8d" cells_removed $removed] \
  [format "%-24s %8d" nets_rerouted [dict size $rerouted]] \
  [format "%-24s %8d" nets_pin_access [count_or_zero $reason_counts "pin access"]] \
  [format "%-24s %8d" nets_marker [count_or_zero $reason_counts marker]] \
  [format "%-24s %8d" nets_moved [count_or_zero $reason_counts moved]] \
  [format "%-24s %8d" nets_open [llength $open_nets]] \
  [format "%-24s %8d" nets_disturbed [llength $disturbed]] \
  [format "%-24s %8d" nets_rule_lifted $rules_lifted] \
  [format "%-24s %8d" hold_ports_skipped [llength $hold_ports]] \
  [format "%-24s %8d" route_rounds $route_rounds] \
  [format "%-24s %8.1f" route_minutes $route_minutes] \
  [format "%-24s %8d" route_violations $violations] \
  [format "%-24s %8d" route_violations_other $old_violations] \
  [format "%-24s %8d" route_markers_router $router_violations] \
  [format "%-24s %8d" antenna_rule_layers $antenna_layers] \
  [format "%-24s %8d" antenna_violations $antennas]]

proc write_figures {} {
  global figures summary stage_start
  set out [open [report_file 6_eco_figures.txt] w]
  puts $out [format "%-7s %-6s %10s %10s %10s %10s" when corner setup_ps tns_ps hold_ps hold_short]
  puts $out [format "%-7s %-6s %10s %10s %10s" when "" slews caps slew_ps]
  puts $out [join $figures \n]
  puts $out ""
  puts $out [join $summary \n]
  puts $out [format "%-24s %8.1f" run_minutes [expr {([clock seconds] - $stage_start) / 60.0}]]
  close $out
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The database is written only once every check has passed, so that make
# never takes a failed stage's database as done.
set faults {}
if {[llength $strays]} {
  lappend faults "[llength $strays] cells moved that must stay ([join [lrange $strays 0 9] {, }])"
}
if {$violations > 0} {
  lappend faults "$violations routing violations on changed nets and cells, see [report_file 6_eco_drc.rpt]"
}
if {$old_violations > 0} {
  lappend faults "$old_violations routing violations elsewhere, see [report_file 6_eco_drc.rpt]"
}
if {[llength $open_nets]} {
  lappend faults "[llength $open_nets] rerouted nets without wires ([join [lrange $open_nets 0 9] {, }])"
}
if {$antennas > 0} {
  lappend faults "$antennas antenna violations, see [report_file 6_eco_antennas.txt]"
}
# A failed stage keeps its database under a name that no stage reads, for
# a look at the faults.
if {[llength $faults]} {
  write_figures
  write_db $build/6_eco_failed.odb
  error "eco: [join $faults {; }]"
}

save_stage 6_eco

# ----------------------------------------------------------------------------
# Figures on the rerouted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, which
# is why it follows the save.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_eco.spef
foreach corner $clock_corners {
  read_spef -corner $corner $build/6_eco.spef
}
lappend figures {*}[eco_figures after]
puts [join $figures \n]
write_figures

# The reports read the ports at their own budgets, as sign-off does.
set_port_hold_extra 0
set_case_analysis 0 [get_ports $place_scan_enable]
report_clock_stage [report_file 6_eco_timing.txt] $place_report_paths
report_port_hold [report_file 6_eco_ports.txt] $place_scan_enable
