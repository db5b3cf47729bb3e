# ============================================================================
# hold.tcl
# Timing ECO on the routed database: extracted parasitics, setup and hold
# repair, legalization of the changed cells only, rerouting of their nets
# ============================================================================

# The route stage repairs hold on global-route estimates, and the extracted
# wires then differ by a few picoseconds at some endpoints. This stage reads
# the routed wires' parasitics at each corner, repairs what is left, and
# reroutes only the nets of the cells that it added, resized or moved.

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/reports.tcl

if {[info exists route_block_views_final]} {
  set block_views_final $route_block_views_final
}
open_stage $build/6_route.odb $clock_corners
set_thread_count $route_threads

set ::clock_tree_built 1
read_checked_sdc $design_sdc
# Shift paths get hold repair too: scan_en is left free here, as in the
# stages before, and held at 0 only for the reports.
unset_case_analysis [get_ports $place_scan_enable]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# One set of extraction rules serves every corner of the kit; each corner
# reads the file under its own name, so that no corner is left without.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_hold_in.spef
foreach corner $clock_corners {
  read_spef -corner $corner $build/6_hold_in.spef
}

# Worst slack over both corners: setup binds at SS and hold at FF
proc hold_figures {label} {
  return [format "%-8s setup %7.1f ps  hold %7.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every instance's master and location before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getPlacementStatus]]
}

set figures [list [hold_figures before]]
puts [lindex $figures end]

# The global router takes the route stage's settings again and keeps the
# routed nets' guides; only the nets changed between -start_incremental and
# -end_incremental are routed again.
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $hold_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Only added and resized cells may move: the others are locked around the
# legalization and get their own status back after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
  } elseif {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [report_file 6_hold_legality.txt]

# Every net on a changed or moved cell loses its wires and is routed again
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [expr {[lsearch -exact $changed $inst] >= 0}]
  if {!$touched && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    set touched 1
    incr moved
  }
  if {!$touched} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set removed 0
foreach inst_name [dict keys $before] {
  if {[$block findInst $inst_name] eq "NULL"} { incr removed }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "hold: %d cells added or resized, %d moved, %d removed, %d nets rerouted" \
  [llength $changed] $moved $removed [dict size $nets]]

global_route -end_incremental -congestion_report_file [report_file 6_hold_congestion.rpt]
global_connect

detailed_route -output_drc [report_file 6_hold_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1
save_stage 6_hold

# ----------------------------------------------------------------------------
# Figures on the rerouted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_hold_out.spef
foreach corner $clock_corners {
  read_spef -corner $corner $build/6_hold_out.spef
}
lappend figures [hold_figures after]
puts [lindex $figures end]
set out [open [report_file 6_hold_figures.txt] w]
puts $out [join $figures \n]
close $out

set_case_analysis 0 [get_ports $place_scan_enable]
report_clock_stage [report_file 6_hold_timing.txt] $place_report_paths
