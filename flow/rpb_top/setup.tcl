# ============================================================================
# setup.tcl
# Settings of the rpb_top level by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name                  rpb_top
set design_json                  design.json
set design_clock                 clk
set design_period                941
set design_sdc                   constraints/rpb_top.func.sdc
set design_macros                {fakeram_256x64}
set design_macro_orientations    {R0 MY}

# M1 is left to the cells' pins, as in the slice.
set design_signal_layers         M2-M7
set design_clock_layers          M4-M7

# The first flavour gives the flops, ties, taps and port buffers.
set design_vts                   {LVT RVT SLVT}
set design_corner                SS

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQNx* and
# swapped for the matching SDFHx* at placement.
set design_dont_use              {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Electrical bounds of the flow, tighter than the SDC's limits, which stay
# as they are: repair splits any net over 24 loads, and keeps transition
# and capacitance 20% under the SDC's limits at placement, at scan
# stitching and again on the global routes, whose wires run longer than
# placement's estimate (run 010 missed slew at long nets of both levels).
set design_max_fanout          24
set design_slew_margin         20
set design_cap_margin          20

# The slice is a hardened block. Its abstract is written from the slice's
# placed database, one Liberty view per corner.
set design_blocks                {rpb_slice}
set abstract_source              build/rpb_slice/3_place.odb
set abstract_dir                 build/rpb_top/abstract
set abstract_corners             {SS TT FF}
set design_block_lefs            [list $abstract_dir/rpb_slice.lef]
set block_views_dir              build/rpb_slice/views

# Placement reads the abstract of the placed slice. The stages from the
# clock tree on set block_views_final and read the routed slice's views,
# whose clock arcs give the slice's insertion delay.
proc block_liberty_files {corner} {
  global abstract_dir block_views_dir block_views_final
  if {[info exists block_views_final] && $block_views_final} {
    return [list $block_views_dir/rpb_slice_$corner.lib]
  }
  return [list $abstract_dir/rpb_slice_$corner.lib]
}

# The placed slice has no clock tree yet, so its views take an ideal clock.
set abstract_clock_tree_built    0

# Each data input of the slice's views has a max_transition of 80 ps, and
# its setup arcs hold for an input edge of that slew (flow/lib/view_checks.tcl),
# so the top's repair keeps every net into a slice at least 20% under it
# (design_slew_margin). An 80 ps edge costs the slice's setup arcs about
# 25 ps at SS over an ideal one (scan_in[5] and phy_rd_data[167] of run
# 036's slice).
set abstract_input_slew          80

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Every SRAM that the RTL files name, those behind the slices too, so that
# the slices' SRAM wrappers still elaborate around the black box.
set synth_read_macros            {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set synth_abc_script             $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_abc_driver             BUFx2
set synth_abc_load               3.898
set synth_lcu_map                $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The reset copies of the slices and of the top's logic are equal to each
# other, and the sched_ done valids to the ingress' registers of the same
# slice events, but each must stay a flop of its own beside its slice, its
# logic or its pin.
set synth_keep_registers         {g_slice_reset* top_reset_* sched_* syn_done_q ver_done_q}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The four slices stand in a row on the south edge. Each slice origin lies
# on a 0.432 um grid, the least common multiple of the site width (0.054)
# and the M5 pitch (0.048), so that every slice pin lands on a top M5 track
# and every slice edge on a site. The channel given is the least one, and
# the floorplan widens it until the pitch lies on that grid. The pitch must
# also be a whole number of M5 strap pitches (5.616 um = 13 x 0.432), so
# that every slice sees the top's straps at the same offset: for the slice
# of 106.488 um the least such pitch is 117.936 um (21 x 5.616), which
# leaves channels of 11.448 um, given here (20 x 5.616 would leave 5.832,
# under the 10 um that the plan gives a channel's routes). The channels
# hold no cells: the floorplan blocks them and removes their rows.
set floorplan_site               asap7sc7p5t
set floorplan_margin             1.08
set floorplan_south_margin       0.54
set floorplan_slices             {u_slice0 u_slice1 u_slice2 u_slice3}
set floorplan_slice_grid         0.432
set floorplan_channel            11.448

# Eleven rows (2.97 um) below the slices hold the buffers of the dfi_ and
# phy_ ports. With the south margin and the slice keep-out of 0.54 um the
# slices stand 4.05 um above the south edge.
set floorplan_strip_rows         11

# Band of top logic above the slices, 251 rows high. With the slice of
# 158.490 um it gives a die of 464.616 x 231.390 um (107,507 um2), about
# 2:1. The top's 17,000 cells take about 4,500 um2 of its 31,400 um2 after
# repair, which leaves room for the four 320-bit ingress buses and the
# north port registers.
set floorplan_band_rows          251

# The two log SRAMs stand back to back in the middle of the band, west one
# mirrored, so that both pin edges face a central column of log and APB
# logic under the middle pins. Never rotated, since their pins are on M4.
set floorplan_log_west           u_log_low
set floorplan_log_east           u_log_high
set floorplan_log_column         24.0

# Keep-outs around every macro. The slices keep only 0.54 um on the south
# side, so that the strip of port buffers keeps most of its rows.
set floorplan_macro_halo         {1.08 0.54}
set floorplan_tap_distance       25

# Pins on M5, the layer of the slice pins. The middle of the north edge,
# over the channel between slices 1 and 2, holds the APB, clock, reset,
# scan and test pins.
set floorplan_pin_layer          M5
set floorplan_pin_length         0.3
set floorplan_middle_width       24.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M5 straps repeat every 5.616 um (117 tracks), so that 21 of them span one
# slice pitch and every slice sees the strap pairs at the same x, centred
# 2.808 + 5.616 n um from its west edge. The slice leaves its south pin row
# open there, so the straps cross the strip of port buffers without
# blocking the straight routes from the south pins.
set floorplan_m5_width           0.12
set floorplan_m5_spacing         0.072
set floorplan_m5_pitch           5.616
set floorplan_m5_slice_offset    2.808

# The chip reserves M7 tracks 2, 5, 8 and so on of the kit's grid (x =
# 0.016 + 0.064 k from the die's west edge). Each top M7 strap is one free
# track wide, VDD on track 3n and VSS on track 3n + 1, and the pair repeats
# every 18 tracks, so 10 of every 18 tracks are left for signals.
set floorplan_m7_offset          0.016
set floorplan_m7_pitch           0.064
set floorplan_m7_reserved_every  3
set floorplan_m7_reserved_first  2
set floorplan_m7_width           0.032
set floorplan_m7_strap_pitch     1.152

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density                0.60
set place_cell_padding           0
set place_tie_separation         5
set place_ties_after_global      1
set place_max_wire_length        200
set place_port_buffer            BUFx4
set place_scan_enable            scan_en
set place_report_paths           20

# The resets are asynchronous inputs bounded by set_max_delay alone. The
# slices' scan outputs have no arc in the slice views until the slices'
# chains are stitched.
set place_setup_excused          {rst_n presetn scan_out*}

# Every sched_ output is registered beside its north pin, because the
# budget of 518 ps outside leaves no room for a wire across the band.
set place_port_registers         {sched_*}

# The reset synchronizers have asynchronous resets, which no scan flop has,
# and the first stage of a clock-domain synchronizer stays off the chains.
set place_scan_keep              {*u_core_reset_sync.* *u_apb_reset_sync.* *first_stage*}

# Test inputs and their functional values, as the func SDC sets them
set place_case_ports             {scan_en 0 test_mode 0}

# Spare clusters in squares of 43.2 um that standard cells cover to at
# least 1%, so that the thin logic of the band and the port buffer strip
# get clusters too and no cell lies more than 43 um from one. A top
# cluster holds 11 kinds and two ties, 13 cells, about 2% of the top's
# cells in all.
set place_spare_pitch            43.2
set place_spare_min_share        0.01
set place_spare_vt               LVT
set place_spare_tie_loads        24
set place_spare_kinds            {INVx2 1 BUFx4 1 HB2xp67 1 NAND2x1 1 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1
                                  OA211x2 1 AO22x1 1 XOR2x1 1}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# Chain indices by clock port. Chain 7 holds the pclk registers, as the
# SDC assumes. Each chain is two strips of flops wide and snakes along x
# in bands of scan_band_um.
set scan_chains_by_clock       {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_band_um               2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# As in the slice, with the routed slice's timing views from here on.
set clock_block_views_final    1
set clock_corners              {SS FF}

# The port budgets count from the register nearest the mean arrival, which
# sign-off takes in each corner's run alone. The ports' hold bound at SS
# in run 016 (scan_in[6]) and at FF elsewhere, so the repairs take each
# corner's register in turn (flow/lib/clock.tcl), which the stages' own
# port reports read as well.
set clock_reference_corner     {SS FF}
set clock_reference_clocks     {clk pclk}
set clock_buffers              {BUFx4 BUFx8 BUFx12}
set clock_root_buffer          BUFx12
set clock_cluster_size         12
set clock_cluster_diameter     25
set clock_setup_margin         10

# Estimated with M5, the register trees of run 013 came out 30 ps (8%)
# later at SS than on their extracted wires, and the slice branches, single
# long wires, within 4 ps. The trees are estimated with M5's resistance and
# the capacitance that matched their extraction, the branches with M5.
set clock_wire_rc              {0.0193 0.126}
set clock_branch_wire_layer    M5
set clock_hold_margin          8
set clock_hold_buffer_percent  40

# Chains are ordered by clock leaf once the tree is built, as the slice's
# are, so that a shift hop stays on one leaf where the chain allows.
set clock_order_chains         1

# Hold is repaired with the kit's delay cells, one of which stands for
# about four buffers. Shift paths stay within one level, so they need none
# of the margin kept for flat timing.
set clock_shift_hold_margin    0
set clock_hold_cells           {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Each slice clock pin hangs on a branch of its own from the clock port,
# with a buffer every 60 um to start. Rounds of balancing then bring each
# slice's registers within 15 ps of the top registers' mean, both taken
# at their nominal arrival at SS. With a buffer every 100 um, the routed
# branches of run 026 had stages of 122 um whose far buffer's input saw
# 81.7 ps of clock slew at TT on M6 (slice 0) and 138.5 ps on M2 (slice 3)
# (scripts/clock_slew.tcl).
set clock_branch_buffer        BUFx12
set clock_branch_step          60
set clock_branch_tolerance     15
set clock_branch_rounds        12
# The slices are then brought within 3 ps of each other on the estimate
# by moving the buffer ahead of each branch's last up to 30 um into the
# band, no stage longer than clock_branch_step (flow/rpb_top/clock.tcl),
# starting from 0.5 ps per um.
set clock_branch_trim_spread   3
set clock_branch_trim_slope    0.5
set clock_branch_trim_max      30

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

# Hold is mended once more on the extracted wires, to the clock stages'
# margin, which keeps room for flat timing across the hierarchy, and setup
# wherever the extracted wires missed it. Each round takes every failing
# endpoint's path once.
set hold_margin                8
set hold_setup_margin          0
set hold_rounds                3
# The slices' clock pins are balanced once more on the extracted wires,
# to within 8 ps at SS and FF, by the branch buffers' flavours
# (flow/lib/hold.tcl): the target is about 10 ps.
set hold_branch_tolerance      8

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Cells are added on the routed database and only their nets are routed
# again. Hold is mended to the hold stage's margin by delay cells at the
# failing pins, at most eco_hold_cells_max a pin and never below the setup
# margin there. BUFx2 in RVT adds about 11 ps at FF. eco_edit_script names
# a Tcl edit of the database (a logic change), run ahead of the repairs.
# Routing stops after eco_route_end_iteration passes rather than the route
# stage's 64. A marker left on a changed net sends its nets, kept ones too,
# back for another round, up to eco_route_attempts rounds, together with
# every other signal net that passes within eco_route_halo um of it. With
# 8 passes, one M2 short at a new cell's pin stayed through every round on
# both levels in run 017; the router's later passes, which rip up harder,
# cleared it in one round on each.
#
# Slew and capacitance are repaired on the extracted wires, so without the
# margin kept for estimates. With it, the top's stage added 10 buffers on
# nets that met their limits, and a shift hop of one error-log register
# beside them came out of routing 16.9 ps short of hold (run 017).
set eco_slew_margin            0
set eco_cap_margin             0
set eco_hold_margin            8
set eco_setup_margin           0
set eco_hold_cell              BUFx2_ASAP7_75t_R
set eco_hold_cells_max         4
set eco_edit_script            {}
set eco_route_attempts         3
set eco_route_end_iteration    30
set eco_route_halo             1.0
set eco_route_check_margin     2.0
# The top's ECO routes with the route stage's eight threads.
set eco_threads                8
set eco_spares_only            0
set eco_hold_spare_family      HB2

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# The reserved M7 tracks are left out of the track grid at the floorplan,
# so the router never uses them.
set route_block_views_final    1
set route_layer_adjustments    {M2-M7 0.25}

# Fitted over the top's signal nets of 20 um and more (run 017), the
# extracted capacitance per micron was 0.84, 0.72, 0.90, 0.68, 1.30 and
# 0.90 times the kit's estimate on M2 to M7. M6 runs under the dense M7
# straps, and its long nets came out of the route stage's repair up to
# 50 ps over the slew limit, so the global routes are estimated with M6's
# fitted capacitance and the kit's resistance (kOhm/um, fF/um).
set route_layer_capacitance    {M6 1.18619E-02 0.2285}
set route_threads              8
# A clock net, a leaf too, counts as off the clock layers when its
# guides below them exceed 3.5 um a pin (a gcell on each of M1 to M3 for
# the pin's access) plus 10 um; such nets are routed again on the clock
# layers alone (flow/lib/route.tcl).
set route_clock_pin_allowance  3.5
set route_end_iteration        64
# Markers that the router leaves after its last pass go back to it with
# every other signal net within route_repair_halo um of them (twice that in
# the second round, three times in the third), for up to
# route_repair_attempts rounds of route_repair_end_iteration passes each,
# as in the ECO stage; the stage fails with any marker left. A marker
# counts only when the router's checker, run afresh on the database over
# its box widened by route_repair_check_margin um, finds it again.
set route_repair_attempts      3
set route_repair_end_iteration 30
set route_repair_halo          1.0
set route_repair_check_margin  2.0
# Finish reads the cell ECO stage's database, whose slew repair runs on
# the extracted wires (run 014 left one pin 3.2 ps over the slew limit
# after the route stage's repair on global-route estimates).
set finish_source              6_eco
set finish_fill_cells          {FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, with the slices counted as macros:
# 4 x 16,877 um2 of slices, 1,404 um2 of log SRAMs and about 4,500 um2 of
# cells and taps over about 106,600 um2 of core.
set target_utilization           70.0
set target_utilization_tol       5.0
set target_top_layer             M7
set target_scan_chains           8
set target_channel_max           12.0
set target_port_distance         5.0
