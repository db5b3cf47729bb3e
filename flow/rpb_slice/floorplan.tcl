# ============================================================================
# floorplan.tcl
# rpb_slice die, macros, pins, taps and power grid
# ============================================================================

source $::env(FLOW_LIB)/session.tcl
source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl

open_netlist $build/1_synth.v
report_cell_mix [report_file 1_synth_cells.txt]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

set core_x1 [expr {$floorplan_margin + $floorplan_core_width}]
set core_y1 [expr {$floorplan_margin + $floorplan_core_height}]
set die_x1  [expr {$core_x1 + $floorplan_margin}]
set die_y1  [expr {$core_y1 + $floorplan_margin}]

initialize_floorplan -site $floorplan_site \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $floorplan_margin $floorplan_margin $core_x1 $core_y1]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Every fakeram pin is on the macro's west edge (M4). The west column is
# mirrored so that both columns face the central channel. Macros are never
# rotated, since their pins would then leave M4.
place_macro_column $floorplan_west_column west MY \
  $floorplan_column_bottom $floorplan_macro_gap $floorplan_macro_grid
place_macro_column $floorplan_east_column east R0 \
  $floorplan_column_bottom $floorplan_macro_gap $floorplan_macro_grid
check_macro_placement $design_macro_orientations

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut back by the halo around every macro, so no standard cell
# stands in a macro's pin-access or supply-via area.
lassign $floorplan_macro_halo halo_x halo_y
tapcell \
  -distance $floorplan_tap_distance \
  -tapcell_master [kit_cell TAPCELL [lindex $design_vts 0]] \
  -endcap_master  [kit_cell TAPCELL [lindex $design_vts 0]] \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps are the partition's supply pins, which the top joins with M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 rails across each macro, which the core's
# M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells $design_macros -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supply_pins {VDD VSS}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# South edge, west to east: codeword and read-back words 0 and 1 beside the
# west column, the tags, valids and syndromes in the middle, and words 2
# and 3 beside the east column.
set south [pin_names {
  {dfi_wrdata 0 71}    {phy_rd_data 0 63}
  {dfi_wrdata 72 143}  {phy_rd_data 64 127}
  dfi_wrdata_en {dfi_wrdata_tag 0 6}
  phy_syn_valid {phy_syn_tag 0 6} {phy_syn 0 63}
  phy_rd_valid {phy_rd_tag 0 8} phy_rd_last
  {dfi_wrdata 144 215} {phy_rd_data 128 191}
  {dfi_wrdata 216 287} {phy_rd_data 192 255}
}]

# North edge, with clk in the middle. West half: the command and data
# words 0 and 1 for the west column, then the scheduler requests. East
# half: events, log records and data words 2 and 3.
set north_west [pin_names {
  {ing_cmd 0 63} {ing_data 0 127}
  {sch_req_cmd 0 63} {log_addr 0 31}
  sch_alloc_valid {sch_alloc_tag 0 6}
  sch_req_valid sch_req_verify {sch_req_tag 0 8}
  ing_valid ing_last ing_hold rst_n scan_en
}]
set north_east [pin_names {
  {scan_in 0 7} {scan_out 0 7} {cfg_verify_timeout 0 9}
  evt_syn_done_valid {evt_syn_done_tag 0 6} evt_syn_done_fail
  evt_ver_done_valid {evt_ver_done_tag 0 6} evt_ver_done_fail
  evt_decoded {evt_corrected 0 3} evt_uncorrectable evt_protocol_error
  log_valid {log_tag 0 6} {log_try 0 1} {log_kind 0 1} log_failed log_lost
  {log_syn 0 63}
  {ing_data 128 255}
}]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]
set clock_gap 1.0

# A south pin keeps one half width and one spacing of its layer clear of
# each pair of the top's straps.
set pin_layer  [[ord::get_db_tech] findLayer $floorplan_pin_layer]
set clearance  [expr {[microns [$pin_layer getWidth]] / 2 + [microns [$pin_layer getSpacing]]}]
set pair_west  [expr {$floorplan_south_strap_first - $floorplan_south_strap_width / 2 - $clearance}]
set pair_width [expr {2 * $floorplan_south_strap_width + $floorplan_south_strap_spacing + 2 * $clearance}]
set strap_clear {}
for {set x $pair_west} {$x < $die_x1} {set x [expr {$x + $floorplan_south_strap_pitch}]} {
  lappend strap_clear [list $x [expr {$x + $pair_width}]]
}

place_pin_row $south $floorplan_pin_layer south $core_x0 $core_x1 $floorplan_pin_length $strap_clear
place_pin_row $north_west $floorplan_pin_layer north \
  $core_x0 [expr {$middle - $clock_gap}] $floorplan_pin_length
place_pin_row [list $design_clock] $floorplan_pin_layer north \
  [expr {$middle - $clock_gap}] [expr {$middle + $clock_gap}] $floorplan_pin_length
place_pin_row $north_east $floorplan_pin_layer north \
  [expr {$middle + $clock_gap}] $core_x1 $floorplan_pin_length
check_pins_placed

write_pin_order [report_file 2_floorplan_pins.txt]
save_stage 2_floorplan
