# ============================================================================
# place.tcl
# Placement stage with scan swap, repair and checks
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/reports.tcl

open_stage $build/2_floorplan.odb
set primary_vt [lindex $design_vts 0]

proc copy_ties {separation vt} {
  repair_tie_fanout -separation $separation [kit_cell TIELOx1 $vt]/L
  repair_tie_fanout -separation $separation [kit_cell TIEHIx1 $vt]/H
  global_connect
}

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

# Ties are copied beside their loads before global placement, which then
# spreads them with the other cells. A level whose SRAMs take tied inputs
# copies them after global placement instead (place_ties_after_global),
# because the unplaced ties of an SRAM would be drawn into its keep-out.
if {![info exists place_ties_after_global]} {
  set place_ties_after_global 0
}

swap_scan_flops $place_scan_enable [kit_cell TIELOx1 $primary_vt] $place_scan_keep
global_connect
if {!$place_ties_after_global} {
  copy_ties $place_tie_separation $primary_vt
}

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------

if {![info exists place_setup_excused]} {
  set place_setup_excused {}
}
read_checked_sdc $design_sdc
check_constrained [report_file 3_place_constrained.txt] $place_setup_excused
check_macro_placement $design_macro_orientations
check_supply_pins {VDD VSS}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $design_signal_layers -clock $design_clock_layers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_cell_padding -pad_right $place_cell_padding

# ----------------------------------------------------------------------------
# Late ties and port registers
# ----------------------------------------------------------------------------

if {$place_ties_after_global} {
  copy_ties $place_tie_separation $primary_vt
}
if {[info exists place_port_registers]} {
  place_port_registers $place_port_registers
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer. buffer_ports leaves out inputs
# under case analysis, so those get one by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell [kit_cell $place_port_buffer $primary_vt]
foreach {port value} $place_case_ports {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell [kit_cell $place_port_buffer $primary_vt] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# repair_design skips constant nets, so the case analysis on the test
# inputs is lifted while it builds their buffer trees.
foreach {port value} $place_case_ports {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
repair_design -max_wire_length $place_max_wire_length \
  -slew_margin $design_slew_margin -cap_margin $design_cap_margin
foreach {port value} $place_case_ports {
  set_case_analysis $value [get_ports $port]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/spares.tcl
place_spare_clusters $place_spare_pitch $place_spare_min_share \
  [concat {*}[lmap {cell count} $place_spare_kinds {list [kit_cell $cell $place_spare_vt] $count}]] \
  [kit_cell TIELOx1 $place_spare_vt] $place_spare_tie_loads [report_file 3_place_spare_sites.txt]
global_connect

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_cell_padding -right $place_cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name [report_file 3_place_legality.txt]

# ----------------------------------------------------------------------------
# Exit checks and reports
# ----------------------------------------------------------------------------

global_connect
check_supply_pins {VDD VSS}
check_macro_placement $design_macro_orientations

estimate_parasitics -placement
report_stage_timing [report_file 3_place_timing.txt] $place_report_paths
report_cell_mix [report_file 3_place_cells.txt]
report_spares [report_file 3_place_spares.txt]
tee -file [report_file 3_place_design.txt] -quiet {report_design_area}

save_stage 3_place
