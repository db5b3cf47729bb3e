# ============================================================================
# rpb_slice.func.sdc
# rpb_slice functional mode constraints
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Locked budgets
# ----------------------------------------------------------------------------

set clock_period         941
set setup_uncertainty    28
set hold_uncertainty     8
set phy_port_delay       416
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

# Functional mode holds scan enable low, so every scan flop takes D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Sign-off times each corner in a session of its own, where at_mean_arrival
# takes the register nearest the mean arrival at that corner. The flow's
# stages from the tree on load SS and FF together, where the same rule
# would take another register. They name the register that the hold
# corner alone gives in port_reference_pins (flow/lib/clock.tcl), so that
# the ports' hold reads as in sign-off's FF run. Sign-off sets no such
# variable.
if {[info exists ::port_reference_pins] && [dict exists $::port_reference_pins clk]} {
  set outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
} else {
  set outside [at_mean_arrival clk]
}

# Minimum external delay of every port. The flow's repair stages repair
# every path to their internal hold margin, and set port_hold_extra to the
# difference between the boundary margin and that margin, so that the
# ports' paths are repaired to the boundary margin in the same pass.
# Sign-off sets no such variable and reads the budget of 0.
set port_min_delay 0
if {[info exists ::port_hold_extra]} {
  set port_min_delay [expr {-$::port_hold_extra}]
}

# PHY interface, south edge: the top's PHY budget plus its port buffer
set phy_inputs  [get_ports {phy_syn_valid phy_syn_tag[*] phy_syn[*] phy_rd_valid phy_rd_tag[*] phy_rd_last phy_rd_data[*]}]
set phy_outputs [get_ports {dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_tag[*]}]
set_input_delay  {*}$outside -max $phy_port_delay $phy_inputs
set_input_delay  {*}$outside -min $port_min_delay $phy_inputs
set_output_delay {*}$outside -max $phy_port_delay $phy_outputs
set_output_delay {*}$outside -min $port_min_delay $phy_outputs

# Top interface, north edge: each side of the boundary keeps to 40% of
# the period, so the top and the wire between take the other 60%
set top_inputs  [get_ports {rst_n ing_valid ing_last ing_data[*] ing_cmd[*] cfg_verify_timeout[*] scan_in[*]}]
set top_outputs [get_ports {ing_hold sch_* evt_* log_* scan_out[*]}]
set_input_delay  {*}$outside -max $boundary_port_delay $top_inputs
set_input_delay  {*}$outside -min $port_min_delay $top_inputs
set_output_delay {*}$outside -max $boundary_port_delay $top_outputs
set_output_delay {*}$outside -min $port_min_delay $top_outputs
