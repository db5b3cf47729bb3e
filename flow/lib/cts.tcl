# ============================================================================
# cts.tcl
# Clock tree stage with timing repair
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/reports.tcl

if {[info exists clock_block_views_final]} {
  set block_views_final $clock_block_views_final
}
open_stage $build/4_scan.odb $clock_corners
suppress_message STA 1111
set primary_vt [lindex $design_vts 0]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

read_checked_sdc $design_sdc
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
} else {
  set_wire_rc -clock -layer $clock_wire_layer
}

set clock_buffer_cells {}
foreach cell $clock_buffers {
  lappend clock_buffer_cells [kit_cell $cell $primary_vt]
}
set clock_root_cell [kit_cell $clock_root_buffer $primary_vt]

source [file dirname $::env(LEVEL_SETUP)]/clock.tcl

# A level that orders its chains by clock leaf does so on the built tree;
# the stage's chain table then replaces the scan stage's.
if {[info exists clock_order_chains] && $clock_order_chains} {
  order_chains_by_leaf $scan_chains_by_clock [report_file 5_cts_chains.tsv]
}

set_placement_padding -global -left $place_cell_padding -right $place_cell_padding
detailed_placement
save_stage 5_cts_tree

# ----------------------------------------------------------------------------
# Timing repair with the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the
# SDC is read again once the tree and its wires' estimate are there, as
# sign-off reads it after the parasitics. Scan enable is left free, so
# that the shift paths from QN to SI get hold repair as well.
set ::clock_tree_built 1
estimate_parasitics -placement
read_stage_sdc
unset_case_analysis [get_ports $place_scan_enable]
report_clock_stage [report_file 5_cts_tree_timing.txt] $place_report_paths
repair_timing -setup -setup_margin $clock_setup_margin -repair_tns 100
repair_hold $place_scan_enable
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 5_cts_legality.txt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

global_connect
check_supply_pins {VDD VSS}
check_macro_placement $design_macro_orientations

set_case_analysis 0 [get_ports $place_scan_enable]
estimate_parasitics -placement
report_clock_stage [report_file 5_cts_timing.txt] $place_report_paths
report_cell_mix [report_file 5_cts_cells.txt]

save_stage 5_cts
