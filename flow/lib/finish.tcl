# ============================================================================
# finish.tcl
# Fill, final database, netlist, DEF and parasitics
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/spares.tcl

# The level's setup names the routed stage that finish reads: the hold
# stage's database, or the cell ECO stage's where that stage is in the chain.
open_stage $build/$finish_source.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires over them. Each flavour's gap takes fillers of its own
# implant.
set fillers {}
foreach vt $design_vts {
  foreach cell $finish_fill_cells {
    lappend fillers [kit_cell $cell $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name [report_file 7_final_legality.txt]
check_supply_pins {VDD VSS}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

save_stage 7_final
write_def $build/7_final.def
write_verilog -remove_cells [concat TAPCELL* $fillers] $build/7_final.v

# One set of extraction rules serves every corner of the kit.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_final.spef

report_cell_mix [report_file 7_final_cells.txt]
report_spares [report_file 7_final_spares.txt]
tee -file [report_file 7_final_design.txt] -quiet {report_design_area}
