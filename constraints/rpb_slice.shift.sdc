# ============================================================================
# rpb_slice.shift.sdc
# rpb_slice scan shift mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Locked budgets
# ----------------------------------------------------------------------------

set clock_period         10000
set setup_uncertainty    28
set hold_uncertainty     8
set top_pin_delay        5000
set phy_port_delay       [expr {$top_pin_delay + 40}]
set boundary_port_delay  [expr {0.60 * $clock_period}]
set cell_derate          0.05
set net_derate           0.05
set macro_derate         0.10
set port_driver          BUFx4_ASAP7_75t_R
set port_load            5

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan enable high, so every scan flop takes SI and every
# clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early [expr {1.0 - $cell_derate}] -cell_delay
set_timing_derate -late  [expr {1.0 + $cell_derate}] -cell_delay
set_timing_derate -early [expr {1.0 - $net_derate}] -net_delay
set_timing_derate -late  [expr {1.0 + $net_derate}] -net_delay

# The SRAMs have only a typical view, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early [expr {1.0 - $macro_derate}] -cell_delay $sram_cells
set_timing_derate -late  [expr {1.0 + $macro_derate}] -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PHY interface, south edge: the top's shift budget plus its port buffer
set phy_inputs  [get_ports {phy_syn_valid phy_syn_tag[*] phy_syn[*] phy_rd_valid phy_rd_tag[*] phy_rd_last phy_rd_data[*]}]
set phy_outputs [get_ports {dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_tag[*]}]
set_input_delay  {*}$outside -max $phy_port_delay $phy_inputs
set_input_delay  {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max $phy_port_delay $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# Top interface and scan chains, north edge: each side of the boundary
# keeps to 40% of the period, so the top and the wire take the other 60%
set top_inputs  [get_ports {rst_n ing_valid ing_last ing_data[*] ing_cmd[*] cfg_verify_timeout[*] scan_in[*]}]
set top_outputs [get_ports {ing_hold sch_* evt_* log_* scan_out[*]}]
set_input_delay  {*}$outside -max $boundary_port_delay $top_inputs
set_input_delay  {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $boundary_port_delay $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
