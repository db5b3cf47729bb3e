# ============================================================================
# place.tcl
# rpb_top placement with the slice views, repair and checks
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/reports.tcl

# The slices are timed by their view of the design corner.
read_level_views
read_liberty $abstract_dir/rpb_slice_$design_corner.lib
read_db $build/2_floorplan.odb
set_level_parasitics
set primary_vt [lindex $design_vts 0]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $place_scan_enable [kit_cell TIELOx1 $primary_vt] $place_scan_keep
global_connect

# ----------------------------------------------------------------------------
# Entry checks
# ----------------------------------------------------------------------------

read_checked_sdc $design_sdc

# The resets are asynchronous inputs bounded by set_max_delay alone, so the
# check for inputs without an input delay is left out. A scan output that a
# slice drives has no arc until the slice's chains are stitched, and is
# listed rather than stopped on.
set report [report_file 3_place_constrained.txt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks > $report
set in [open $report]
set unconstrained {}
foreach line [split [read $in] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [string match scan_out* $name]} {
    set driver [lindex [[$bterm getNet] getITerms] 0]
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
      puts "unstitched slice chain: $name"
      continue
    }
  }
  lappend unconstrained $name
}
close $in
if {[llength $unconstrained]} {
  error "timing is not fully constrained: [lrange $unconstrained 0 19]"
}
check_macro_placement $place_macro_orientations
check_supply_pins {VDD VSS}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set dont_use {}
foreach pattern $design_dont_use {
  lappend dont_use {*}[get_lib_cells */$pattern]
}
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_cell_padding -pad_right $place_cell_padding

# Ties are copied beside their loads once the loads are placed. Before
# that, the SRAMs' tied inputs would draw their ties into the SRAM's own
# keep-out and the unplaced flops' ties into the core's corner.
repair_tie_fanout -separation $place_tie_separation [kit_cell TIELOx1 $primary_vt]/L
repair_tie_fanout -separation $place_tie_separation [kit_cell TIEHIx1 $primary_vt]/H
global_connect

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
repair_design -max_wire_length $place_max_wire_length
foreach {port value} $place_case_ports {
  set_case_analysis $value [get_ports $port]
}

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
check_macro_placement $place_macro_orientations

estimate_parasitics -placement
report_stage_timing [report_file 3_place_timing.txt] $place_report_paths
report_cell_mix [report_file 3_place_cells.txt]
tee -file [report_file 3_place_design.txt] -quiet {report_design_area}

save_stage 3_place
