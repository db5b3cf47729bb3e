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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_abc_script  $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_abc_driver  BUFx2
set synth_abc_load    3.898
set synth_lcu_map     $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 1:1.5 at 48% utilization. Macros take 3,521 um2 (four 256x64 at
# 702.2, one 256x32 at 351.1, one 128x64 at 361.2) and standard cells about
# 4,500 um2 after scan, tree and repair, so the core needs 8,021 / 0.48 =
# 16,710 um2, or 105.5 x 158.3 um. Snapped to 1,960 sites of 0.054 um and
# 592 rows of 0.27 um it is 105.84 x 159.84 um (16,917 um2).
set floorplan_site         asap7sc7p5t
set floorplan_margin       1.08
set floorplan_core_width   105.84
set floorplan_core_height  159.84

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
# here on is repaired at SS for setup and at FF for hold. The hold margin
# keeps 6 ps for flat timing across the hierarchy, plus some for routing.
set clock_corners              {SS FF}
set clock_wire_layer           M5
set clock_buffers              {BUFx4 BUFx8 BUFx12}
set clock_root_buffer          BUFx12
set clock_cluster_size         12
set clock_cluster_diameter     25
set clock_setup_margin         10
set clock_hold_margin          8
set clock_hold_buffer_percent  40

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

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# Global routing keeps a quarter of every layer's capacity in reserve, as
# the kit's own setting does. Detailed routing runs on eight threads.
set route_layer_adjustments    {M2-M6 0.25}
set route_threads              8
set route_end_iteration        64
set finish_fill_cells          {FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core
set target_utilization        48.0
set target_utilization_tol    5.0
set target_top_layer          M6
set target_scan_chains        8
