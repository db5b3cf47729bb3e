# ============================================================================
# stitch.tcl
# Scan chain stitching on the placed database
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/reports.tcl

open_stage $build/3_place.odb
set primary_vt [lindex $design_vts 0]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains_by_clock [report_file 4_scan_chains.tsv] \
  $scan_band_um [kit_cell $place_port_buffer $primary_vt]
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The chain ends run from the strips to the scan pins in the middle of the
# north edge, so their long nets get buffered here.
read_checked_sdc $design_sdc
set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
foreach {port value} $place_case_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire_length \
  -slew_margin $design_slew_margin -cap_margin $design_cap_margin
foreach {port value} $place_case_ports {
  set_case_analysis $value [get_ports $port]
}

set_placement_padding -global -left $place_cell_padding -right $place_cell_padding
detailed_placement
check_placement -verbose -report_file_name [report_file 4_scan_legality.txt]
global_connect
check_supply_pins {VDD VSS}

estimate_parasitics -placement
report_stage_timing [report_file 4_scan_timing.txt] $place_report_paths
report_cell_mix [report_file 4_scan_cells.txt]

save_stage 4_scan
