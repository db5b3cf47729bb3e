# ============================================================================
# rpb_top.shift.sdc
# Scan shift mode constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

set shift_period       10000
set setup_uncertainty  28
set hold_uncertainty   8
set shift_budget       5000
set crossing_bound     941
set port_driver        BUFx4_ASAP7_75t_R
set port_load          5
set derate             0.05
set macro_derate       0.10

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts, and test_mode takes both resets straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

set_timing_derate -early -cell_delay [expr {1.0 - $derate}]
set_timing_derate -late  -cell_delay [expr {1.0 + $derate}]
set_timing_derate -early -net_delay  [expr {1.0 - $derate}]
set_timing_derate -late  -net_delay  [expr {1.0 + $derate}]

# The log SRAMs have a typical view only, so they take twice the derate.
set log_sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay [expr {1.0 - $macro_derate}] $log_sram
set_timing_derate -late  -cell_delay [expr {1.0 + $macro_derate}] $log_sram

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Top chain 7 holds the pclk registers, so its ports are timed against pclk.
set pclk_chain 7
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

set core_inputs  [get_ports [concat {ctl_wvalid* ctl_wlast* ctl_wdata* ctl_wcmd* phy_*} $core_scan_in]]
set core_outputs [get_ports [concat {ctl_wready* sched_* dfi_*} $core_scan_out]]

set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs

# ----------------------------------------------------------------------------
# APB clock ports
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports [list apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* "scan_in\[$pclk_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$pclk_chain\]"]]

set_input_delay  {*}$apb_outside -max $shift_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0             $apb_inputs
set_output_delay {*}$apb_outside -max $shift_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0             $apb_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# No chain mixes clk and pclk, so a path between them is a functional
# crossing that shifting never uses. It keeps the bound of the functional
# mode, and its hold is false because its capture flop selects the scan input.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
