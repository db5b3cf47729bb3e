# ============================================================================
# func_hold_subps.sdc
# Functional constraints whose worst hold endpoint misses by 0.03 ps
# ============================================================================

# The hold uncertainty is raised by the design's worst hold slack and 0.03 ps,
# taken with the same propagated clocks and SRAM derates as flat_sta.tcl
# sets, so that the worst endpoint misses by 0.03 ps and its slack,
# rounded to 0.1 ps, reads -0.0 (release 1.2's first run passed such a
# miss of under 0.05 ps). The case is caught only if the count of
# violating endpoints decides.
source constraints/rpb_top.func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $worst + 0.03}] [all_clocks]
