# ============================================================================
# setup.tcl
# Settings of the rpb_slice partition by flow stage
# ============================================================================

# A stage reads the design settings and its own, and make reruns it when
# either group changes.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_name                rpb_slice
set design_json                designs/rpb_slice.json
set design_clock               clk
set design_period              941
set design_sdc                 constraints/rpb_slice.func.sdc
set design_corner              SS
set design_macros              {fakeram_256x64 fakeram7_256x32 fakeram7_128x64}
set design_macro_orientations  {R0 MY}

# The partition owns M1 to M6 and leaves M1 to the cells' pins, as the kit
# does. The top routes over it on M7.
set design_signal_layers       M2-M6
set design_clock_layers        M4-M6

# The first flavour gives the flops, ties, taps and port buffers.
set design_vts                 {LVT RVT SLVT}

# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQNx* and
# swapped for the matching SDFHx* at placement.
set design_dont_use            {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Electrical bounds of the flow, tighter than the SDC's limits, which stay
# as they are: repair splits any net over 24 loads, and keeps transition
# and capacitance 20% under the SDC's limits at placement, at scan
# stitching and again on the global routes, whose wires run longer than
# placement's estimate (run 010 missed slew at long nets of both levels).
set design_max_fanout          24
set design_slew_margin         20
set design_cap_margin          20

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_abc_script  $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_abc_driver  BUFx2
set synth_abc_load    3.898
set synth_lcu_map     $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# The encoder's parity trees and the retry scheduler are each mapped apart
# from the rest of the slice, so that revision B's synthesis, whose RTL
# changes the scheduler alone, maps everything else as revision A's does.
# Mapped with the whole slice, the parity trees were associated differently
# in the two revisions, and equivalence left a check bit undecided (run
# 034); with the encoder alone mapped apart, revision B's scheduler logic
# took a NAND3, which no spare cluster stocks, and a patch of 8 or 9 cells
# (run 036). With both apart, the patch is 5 cells.
set synth_keep_modules {rpb_ecc_encoder* rpb_retry_scheduler*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of about 1:1.5 at 48% utilization, taller than wide, derived from
# the frozen netlist's final layout (run 010 at RTL freeze): standard cells
# after scan, tree and repair with taps take 4,311 um2 and the six SRAMs
# 3,521 um2 (four 256x64 at 702.2, one 256x32 at 351.1, one 128x64 at
# 361.2), 7,832 um2 in all. At 48% the core needs 7,832 / 0.48 = 16,318
# um2, or 104.30 x 156.45 um at 1:1.5. Snapped to 1,932 sites of 0.054 um
# and 579 rows of 0.27 um it is 104.328 x 156.330 um (16,310 um2, 48.0%),
# and with the margins the die is 106.488 x 158.490 um (16,877 um2).
set floorplan_site         asap7sc7p5t
set floorplan_margin       1.08
set floorplan_core_width   104.328
set floorplan_core_height  156.33

# Macro columns, listed north to south from a bottom in die coordinates.
# Every macro origin is snapped up to a multiple of 2.16 um in y, which lies
# on both the row grid and the M4 track grid of the macro pins.
set floorplan_west_column    {u_command u_data0 u_data1}
set floorplan_east_column    {u_check u_data2 u_data3}
set floorplan_column_bottom  15.12
set floorplan_macro_gap      2.16
set floorplan_macro_grid     2.16
set floorplan_macro_halo     {2.16 1.08}

set floorplan_tap_distance   25

# Signal pins on M5. place_pin_row stops if two would come closer than two
# tracks.
set floorplan_pin_layer      M5
set floorplan_pin_length     0.3

# The top's M5 straps cross the strip of port buffers below the slices in
# pairs, VDD centred 2.808 + 5.616 n um from each slice's west edge. No
# south pin stands where a pair would cut its straight M5 route to the top
# pin below it. The values are those of the top's M5 straps, and the top's
# floorplan check fails if the two ever differ.
set floorplan_south_strap_first    2.808
set floorplan_south_strap_pitch    5.616
set floorplan_south_strap_width    0.12
set floorplan_south_strap_spacing  0.072

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density             0.60
set place_cell_padding        0
set place_tie_separation      5
set place_max_wire_length     200
set place_port_buffer         BUFx4
set place_scan_enable         scan_en
set place_scan_keep           {}
set place_report_paths        20

# Test inputs and their functional values, as the func SDC sets them
set place_case_ports          {scan_en 0}

# Spare clusters for metal-only changes, in squares of 21.6 um that
# standard cells cover to at least 10% after global placement, which
# leaves 0.1% of the cells more than 43 um from a cluster. Each cluster
# holds the kinds below in the first flavour and two ties, 21 cells, so
# that the spares stay under 2% of the slice's cells.
set place_spare_pitch         21.6
set place_spare_min_share     0.10
set place_spare_vt            LVT
set place_spare_tie_loads     24
set place_spare_kinds         {INVx2 2 BUFx4 1 HB2xp67 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OR2x2 1 AND3x1 1
                               OR3x1 1 AND4x1 1 AOI21x1 1 OAI21x1 1 OA21x2 1 OA211x2 1 OA22x2 1 AO22x1 1
                               XOR2x1 1 XNOR2x1 1}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

# Chain indices by clock port. Each chain is two strips of flops wide and
# snakes along x in bands of scan_band_um.
set scan_chains_by_clock       {clk {0 1 2 3 4 5 6 7}}
set scan_band_um               2.16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree wires on M5, whose resistance the estimate should use. Timing from
# here on is repaired at SS for setup and at FF for hold, and the port
# budgets count from the register that FF alone gives, as in sign-off's FF
# run (run 020).
#
# Clusters of up to 12 registers within 35 um. With 20 the register tree
# stopped one level higher, and each of its last nets drove up to 16 leaf
# buffers over 45 by 30 um, which gave 66.4 to 76.2 ps of clock slew at TT
# on the routed wires against 60 (runs 034 and 035); with 12 the worst was
# 41.1 ps. With 12 within 25 um the register tree was one level deeper
# (path depth 4 to 5 against 3 to 4) and its arrivals at SS spread over
# 44.5 ps against 31.2 (run 020).
# Once the tree is built each chain visits its flops leaf by leaf, so
# that most shift hops share the whole tree: the placed chains changed
# leaf 3,168 times, the ordered ones 567 (run 020).
#
# Hold margins by path class (specification, section "Hold margins by path
# class"): the routing allowance of 8 ps inside the slice, on shift hops
# and at the SRAM pins, which see the same tree in flat timing as here, and
# 6 ps more at the ports for flat timing across the boundary. The kit's
# delay cells repair hold: one HB4 (about 45 ps at FF) does the work of
# four BUFx2, which took 7,231 cells in run 016.
set clock_corners              {SS FF}
set clock_reference_corner     FF
set clock_reference_clocks     {clk}
set clock_wire_layer           M5
set clock_buffers              {BUFx4 BUFx8 BUFx12}
set clock_root_buffer          BUFx12
set clock_cluster_size         12
set clock_cluster_diameter     35
set clock_order_chains         1
set clock_setup_margin         10
set clock_hold_margin          8
set clock_port_hold_margin     14
set clock_hold_buffer_percent  40
set clock_shift_hold_margin    8
set clock_hold_cells           {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# ----------------------------------------------------------------------------
# Timing ECO on the routed database
# ----------------------------------------------------------------------------

# Hold is mended once more on the extracted wires by flavour swaps, and
# setup wherever the extracted wires missed it. On extracted wires the
# routing allowance is spent: paths inside the slice keep 1 ps, the
# agreement of the flow's extraction with sign-off's (0.3 ps in run 016),
# and the port paths 6 ps more for flat timing. Each round takes every
# failing endpoint's path once.
set hold_margin                1
set hold_port_margin           7
set hold_setup_margin          0
set hold_rounds                3

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Cells are added on the routed database and only their nets are routed
# again. Hold is mended to the hold stage's margins by delay cells at the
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
set eco_hold_margin            1
set eco_port_hold_margin       7
set eco_setup_margin           0
set eco_hold_cell              BUFx2_ASAP7_75t_R
set eco_hold_cells_max         4
set eco_edit_script            {}
set eco_route_attempts         3
set eco_route_end_iteration    30
set eco_route_halo             1.0
set eco_route_check_margin     2.0
set eco_threads                4
set eco_spares_only            0
set eco_hold_spare_family      HB2

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# Global routing keeps a quarter of every layer's capacity in reserve, as
# the kit's own setting does. Detailed routing runs on eight threads.
set route_layer_adjustments    {M2-M6 0.25}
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
# Finish reads the hold stage's database: revision A has no cell ECO.
set finish_source              6_hold
set finish_fill_cells          {FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core
set target_utilization        48.0
set target_utilization_tol    1.5
set target_top_layer          M6
set target_scan_chains        8
