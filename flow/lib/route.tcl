# ============================================================================
# route.tcl
# Global and detailed routing stage
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/reports.tcl

if {[info exists route_block_views_final]} {
  set block_views_final $route_block_views_final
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

set_case_analysis 0 [get_ports $place_scan_enable]
estimate_parasitics -global_routing
report_clock_stage [report_file 6_grt_timing.txt] $place_report_paths
unset_case_analysis [get_ports $place_scan_enable]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc [report_file 6_route_drc.rpt] \
  -droute_end_iter $route_end_iteration -verbose 1

save_stage 6_route
