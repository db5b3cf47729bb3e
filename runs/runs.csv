run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
001,rpb_slice,pre-0147ff7,place,123.3,0.0,20.1,,,4008,44.5,001_slice_first_place.rst
002,rpb_slice,0147ff7,place,85.5,0.0,20.0,,,4010,44.5,002_slice_boundary_budget.rst
003,rpb_top,d008bef,place,45.4,0.0,19.8,,,4197,69.8,003_top_first_place.rst
004,rpb_slice,613a7c2,place,120.9,0.0,20.0,,,4010,44.5,004_south_pins_port_registers.rst
005,rpb_top,613a7c2,place,85.1,0.0,19.9,,,4221,69.9,004_south_pins_port_registers.rst
006,rpb_slice,e65002f,place,101.4,0.0,19.9,,,4002,44.5,006_replay_hold_phase.rst
007,rpb_top,e65002f,place,85.4,0.0,19.9,,,4220,70.0,006_replay_hold_phase.rst
008,rpb_slice,30b49a1,signoff,39.4,0.0,-5.8,0,0,4311,,008_first_whole_slice_run.rst
009,rpb_top,a269bc7,route (stopped),13.2,0.0,3.8,0,,,,008_first_whole_slice_run.rst
010,rpb_slice,c09a13f,signoff,38.3,0.0,4.1,0,0,4256,46.3,010_whole_run_both_levels.rst
011,rpb_top,c09a13f,signoff,57.8,0.0,-1.8,0,0,4524,70.3,010_whole_run_both_levels.rst
012,rpb_slice,ffb70ef,signoff,37.1,0.0,9.6,0,0,4426,49.1,012_slice_outline_and_slew.rst
013,rpb_top,984cbdc,signoff,59.4,0.0,-9.5,0,0,4283,69.1,013_top_clock_tree_and_hold.rst
014,rpb_slice,32a596f,signoff,36.8,0.0,11.7,0,0,4426,49.1,014_both_revisions.rst
014,rpb_slice_eco,32a596f,signoff (equiv open),15.1,0.0,11.1,0,0,4427,49.1,014_both_revisions.rst
014,rpb_top,32a596f,signoff (slew and timed-out session),30.6,0.0,1.2,0,0,4299,,014_both_revisions.rst
014,rpb_top_eco,32a596f,signoff (slew),30.6,0.0,1.2,0,0,4299,,014_both_revisions.rst
015,rpb_slice,9106676,signoff,36.8,0.0,11.7,0,0,4426,49.1,015_top_eco_and_whole_run.rst
015,rpb_slice_eco,9106676,signoff (equiv open),15.1,0.0,11.1,0,0,4427,49.1,015_top_eco_and_whole_run.rst
015,rpb_top,9106676,signoff,29.6,0.0,0.25,0,0,4300,,015_top_eco_and_whole_run.rst
015,rpb_top_eco,9106676,signoff (levels open),29.6,0.0,0.25,0,0,4300,,015_top_eco_and_whole_run.rst
016,rpb_slice,1720716,signoff,36.8,0.0,11.7,0,0,4426,49.1,016_release_run.rst
016,rpb_slice_eco,1720716,signoff (equiv open),15.1,0.0,11.1,0,0,4427,49.1,016_release_run.rst
016,rpb_top,1720716,signoff,29.6,0.0,0.25,0,0,4300,,016_release_run.rst
016,rpb_top_eco,1720716,signoff (levels open),29.6,0.0,0.25,0,0,4300,,016_release_run.rst
017,rpb_slice,3c6dac5,hold (two builds identical),40.7,0.0,12.0,0,,,,017_rebuild_from_empty.rst
017,rpb_top,3c6dac5,hold (two builds identical; ECO failed),24.3,0.0,0.7,0,193,,,017_rebuild_from_empty.rst
017,rpb_top,2c060f9,hold (M6 fitted),24.6,0.0,-0.5,0,,,,017_rebuild_from_empty.rst
018,rpb_slice_eco,16736e2,equiv (two tries open),,,,,,,,018_rev_b_equiv_attempts.rst
019,rpb_slice,99ea0b9,signoff (release 1.0.1 from empty),40.7,0.0,10.5,0,0,4426,49.1,019_release_1_0_1.rst
019,rpb_slice_eco,99ea0b9,signoff (equiv open),15.2,0.0,10.8,0,0,4427,,019_release_1_0_1.rst
019,rpb_top,99ea0b9,signoff (release 1.0.1 from empty),29.8,0.0,0.74,0,0,4302,,019_release_1_0_1.rst
019,rpb_top_eco,99ea0b9,signoff (levels open),29.8,0.0,0.74,0,0,4302,,019_release_1_0_1.rst
020,rpb_slice,7a918ed,tree (margins by class; 1521 hold cells),,,,,,,,020_slice_hold_by_class.rst
020,rpb_slice,7a918ed,signoff (hold by class),18.8,0.0,1.2,0,0,4036,46.7,020_slice_hold_by_class.rst
021,rpb_top,7a918ed,signoff (levels read the failed slice run),34.6,0.0,8.0,0,0,4315,,021_top_on_recovered_slice.rst
021,rpb_slice_eco,7a918ed,signoff (equiv decided),16.8,0.0,0.6,0,0,4036,46.7,021_top_on_recovered_slice.rst
021,rpb_slice_eco,6802f2c,signoff --record (equiv decided),16.8,0.0,0.6,0,0,4036,46.7,021_top_on_recovered_slice.rst
021,rpb_top_eco,6802f2c,signoff --record,34.6,0.0,8.0,0,0,4315,,021_top_on_recovered_slice.rst
021,rpb_top,6802f2c,signoff --record,34.6,0.0,8.0,0,0,4315,,021_top_on_recovered_slice.rst
022,rpb_slice,321ba30,signoff (release 1.1 from empty),12.4,0.0,1.0,0,0,4039,46.7,022_release_1_1.rst
022,rpb_slice_eco,321ba30,signoff (release 1.1; equiv decided),9.9,0.0,0.06,0,0,4040,46.7,022_release_1_1.rst
022,rpb_top,321ba30,signoff (release 1.1 from empty),34.7,0.0,8.0,0,0,4315,,022_release_1_1.rst
022,rpb_top_eco,321ba30,signoff (release 1.1),34.7,0.0,8.0,0,0,4315,,022_release_1_1.rst
023,rpb_top,321ba30+,tree (chains by leaf; 1571 hold cells),,,,,,,,023_top_chains_by_leaf.rst
023,rpb_top,321ba30+,global route (1011 hold cells),16.2,0.0,,0,,,,023_top_chains_by_leaf.rst
023,rpb_top,321ba30+,signoff (chains by leaf; 2583 hold cells),31.5,0.0,8.1,0,0,4256,,023_top_chains_by_leaf.rst
024,rpb_slice,a986656+,signoff (first spare plan; 480 spares),11.1,0.0,1.1,0,0,4087,47.0,024_spare_cells_and_channels.rst
024,rpb_top,a986656+,global route (first spare plan; channels blocked),15.3,0.0,8.1,0,,,,024_spare_cells_and_channels.rst
024,rpb_slice,a986656+,signoff timing (final spare plan; 504 spares),11.5,0.0,1.6,0,,,47.0,024_spare_cells_and_channels.rst
025,rpb_slice_eco,a986656+,signoff frozen and timing (metal-only; 5 spares taken),11.2,0.0,1.4,0,0,,,025_rev_b_metal_only.rst
026,rpb_slice,dfea328,signoff (release 1.2 first run; 504 spares),11.5,0.0,1.6,0,0,4089,47.0,026_release_1_2_run.rst
026,rpb_slice_eco,dfea328,signoff (metal-only; 5 spares taken),11.2,0.0,1.4,0,0,4089,47.0,026_release_1_2_run.rst
026,rpb_top,dfea328,signoff (FAIL clocks: slew 74.3 ps at TT),72.3,0.0,8.0,0,0,4297,,026_release_1_2_run.rst
027,rpb_top,08679ae,ECO stage on extracted wires (trial top on run 026's slice; slice pins 8.9/10.1 ps),32.1,0.0,8.1,0,0,,,027_top_clock_fixes.rst
028,rpb_slice,08679ae,signoff (release 1.2 second run; as run 026),11.5,0.0,1.6,0,0,4089,47.0,028_release_1_2_second_run.rst
028,rpb_slice_eco,08679ae,signoff (metal-only; 5 spares taken),11.2,0.0,1.4,0,0,4089,47.0,028_release_1_2_second_run.rst
028,rpb_top,08679ae,signoff (FAIL clocks on the stale pending row alone; slice pins 11.2/12.1 ps),27.0,0.0,8.0,0,0,4298,,028_release_1_2_second_run.rst
028,rpb_top_eco,08679ae,signoff (FAIL clocks on the stale pending row alone),27.0,0.0,7.6,0,0,4298,,028_release_1_2_second_run.rst
029,rpb_top,058fc8a,ECO stage on extracted wires (fine branch balance; slice pins 4.1/7.8 ps),30.0,0.0,8.0,0,0,,,029_slice_branch_fine_balance.rst
030,rpb_top,6428b52,trial top from the tree stage (flat on the top's port budgets: setup +26.8 ps; flat hold at FF -3.8 ps on phy_rd_data into slices 0 and 3; slice pins 8.1/8.5 ps; 3002 hold cells),27.8,0.0,8.0,0,0,,,030_flat_setup_and_slice_edge.rst
031,rpb_slice,6428b52,signoff (release run; slice as in run 028),11.5,0.0,1.6,0,0,4089,47.0,031_release_1_2_third_run.rst
031,rpb_slice_eco,6428b52,signoff (metal-only; 0 added or moved),11.2,0.0,1.4,0,0,4089,47.0,031_release_1_2_third_run.rst
031,rpb_top,6428b52,signoff PASS (flat-sta FAIL hold at FF -2.5 ps on phy_rd_data into slice 3; slice pins 5.0/7.7 ps),68.8,0.0,8.0,0,0,4287,,031_release_1_2_third_run.rst
031,rpb_top_eco,6428b52,signoff PASS (rev-b-flat-sta FAIL hold at FF -2.9 ps),68.8,0.0,8.0,0,0,4287,,031_release_1_2_third_run.rst
032,rpb_slice,6282f76,trial signoff PASS (derated slice views; fixed tool environment),11.5,0.0,1.6,0,0,4089,47.0,032_slice_views_and_tool_environment.rst
032,rpb_slice_eco,6282f76,trial signoff PASS (metal-only; 0 added or moved),11.2,0.0,1.4,0,0,4089,47.0,032_slice_views_and_tool_environment.rst
032,rpb_top,6282f76,trial signoff PASS (flat hold at FF +2.4 ps; 3628 hold cells; skew 68.2 ps),27.8,0.0,8.0,0,0,4406,,032_slice_views_and_tool_environment.rst
032,rpb_top_eco,6282f76,trial signoff PASS (rev-b flat hold at FF +2.2 ps),27.8,0.0,7.7,0,0,4406,,032_slice_views_and_tool_environment.rst
033,rpb_slice,5a474a5,signoff PASS (release 1.2; stages equal to run 032's trial),11.5,0.0,1.6,0,0,4089,47.0,033_release_1_2_fourth_run.rst
033,rpb_slice_eco,5a474a5,signoff PASS (metal-only; 0 added or moved),11.2,0.0,1.4,0,0,4089,47.0,033_release_1_2_fourth_run.rst
033,rpb_top,5a474a5,signoff PASS (release 1.2; flat hold at FF +2.4 ps; 3628 hold cells; skew 68.2 ps),27.8,0.0,8.0,0,0,4406,,033_release_1_2_fourth_run.rst
033,rpb_top_eco,5a474a5,signoff PASS (rev-b flat hold at FF +2.2 ps),27.8,0.0,7.7,0,0,4406,,033_release_1_2_fourth_run.rst
034,rpb_slice,ae77513,signoff PASS (core reset mend trial; clock-net slew 76.2 ps at TT),18.7,0.0,1.5,0,0,4127,,034_core_reset_trial.rst
034,rpb_slice_eco,ae77513,signoff FAIL (equiv: codeword[64] undecided),16.8,0.0,0.8,0,0,4127,,034_core_reset_trial.rst
034,rpb_top,ae77513,signoff FAIL (ir: VSS 4.27% on a rail without vias),12.1,0.0,7.9,0,0,4313,,034_core_reset_trial.rst
035,rpb_slice,70362ca,route (clock-net slew 66.4 ps at TT; stopped in the top's routing),,,,,,,,035_slice_tree_slew.rst
036,rpb_slice,e115961,signoff PASS (clusters of 12; clock-net slew 41.1 ps at TT),11.1,0.0,3.7,0,0,4171,,036_core_reset_candidate.rst
036,rpb_slice_eco,e115961,eco FAIL (no NAND3 spare for the patch),,,,,,,,036_core_reset_candidate.rst
036,rpb_top,e115961,signoff PASS (VSS drop 0.391%; flat setup at SS -33.5 ps at 2 scan inputs),40.4,0.0,8.2,0,0,4351,,036_core_reset_candidate.rst
037,rpb_slice_eco,a8fc64b,eco on run 037's slice (5 patch cells on spares after the slack search; 0 cells added or moved),9.4,0.0,1.8,0,0,,,037_slice_input_slew_and_rev_b_spares.rst
037,rpb_slice,2ae9ac6,route again from run 038's tree (50 leaf clock nets on M4 to M6; clock slew 55.5 ps at TT),14.3,0.0,3.2,0,0,,,037_slice_input_slew_and_rev_b_spares.rst
038,rpb_slice,a8fc64b,signoff FAIL on clock slew (67.4 ps at TT at 28 registers),16.8,0.0,2.1,0,0,4182,,038_core_reset_second_candidate.rst
038,rpb_slice_eco,a8fc64b,signoff FAIL on clock slew (66.1 ps at TT; equiv and frozen passed; 0 cells added or moved),16.3,0.0,1.8,0,0,4182,,038_core_reset_second_candidate.rst
038,rpb_top,a8fc64b,signoff FAIL on levels alone (flat setup at SS +36.7 ps),55.7,0.0,8.0,0,0,4390,,038_core_reset_second_candidate.rst
039,rpb_slice,2ae9ac6,signoff PASS (clock leaves on M4 to M6; clock slew 55.5 ps at TT; revision B ECO killed for want of memory),19.0,0.0,3.2,0,0,4182,,039_core_reset_third_candidate.rst
039,rpb_top,2ae9ac6,layout only (ECO stage 169 cells in one round; clock slew 54.7 ps at TT; sign-off not reached),59.7,0.0,8.0,0,0,,,039_core_reset_third_candidate.rst
040,rpb_slice,b383775,signoff PASS (release 1.3; clock slew 55.5 ps at TT),19.0,0.0,3.2,0,0,4182,,040_release_1_3_run.rst
040,rpb_slice_eco,b383775,signoff PASS (5 spares taken; 0 cells added or moved; equiv and frozen passed),19.0,0.0,3.3,0,0,4182,,040_release_1_3_run.rst
040,rpb_top,b383775,signoff PASS (flat setup at SS +36.9 ps; flat hold at FF +3.2 ps; 169 ECO hold cells),59.7,0.0,8.0,0,0,4407,,040_release_1_3_run.rst
040,rpb_top_eco,b383775,signoff PASS (flat setup at SS +32.2 ps; flat hold at FF +3.3 ps),59.7,0.0,8.0,0,0,4407,,040_release_1_3_run.rst
041,rpb_slice,42cbb8b,route (stopped after the slice's route; 5_cts and 6_route equal run 042's by MD5),,,,0,0,,,042_top_eco_end_of_line_markers.rst
042,rpb_slice,69b561b,signoff PASS (slice and revision B's slice),19.0,0.0,3.2,0,0,4182,,042_top_eco_end_of_line_markers.rst
042,rpb_top,69b561b,eco FAIL (4 end-of-line markers between _05012_ and net9549 through rounds 2 to 4; 48 kept nets routed outside their guides),,,,0,4,,,042_top_eco_end_of_line_markers.rst
043,rpb_top,06e187b,eco (4 markers found afresh after round 1 and none after round 2; sign-off lost to the out-of-memory killer),61.2,0.0,6.5,0,0,,,044_release_1_3_1_run.rst
044,rpb_slice,a6edee1,signoff PASS (release 1.3.1; clock slew 55.5 ps at TT),19.0,0.0,3.2,0,0,4182,,044_release_1_3_1_run.rst
044,rpb_slice_eco,a6edee1,signoff PASS (5 spares taken; 0 cells added or moved; 22 nets rerouted),19.0,0.0,3.3,0,0,4182,,044_release_1_3_1_run.rst
044,rpb_top,a6edee1,signoff PASS (flat setup at SS +36.9 ps; flat hold at FF +3.2 ps; 325 ECO hold cells),61.0,0.0,8.0,0,0,4418,,044_release_1_3_1_run.rst
044,rpb_top_eco,a6edee1,signoff PASS (flat setup at SS +32.3 ps; flat hold at FF +3.3 ps),61.0,0.0,8.0,0,0,4418,,044_release_1_3_1_run.rst
