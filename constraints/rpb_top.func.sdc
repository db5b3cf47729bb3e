# ============================================================================
# rpb_top.func.sdc
# Functional mode constraints of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

set clk_period         941
set pclk_period        10000
set setup_uncertainty  28
set hold_uncertainty   8
set ctl_budget         424
set sched_budget       518
set phy_budget         376
set apb_budget         5000
set scan_budget        [expr {0.40 * $clk_period}]
set port_driver        BUFx4_ASAP7_75t_R
set port_load          5
set derate             0.05
set macro_derate       0.10

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Sign-off times each corner in a session of its own, where at_mean_arrival
# takes the register nearest the mean arrival at that corner. The flow's
# stages from the tree on load SS and FF together, where the same rule
# would take another register. They name the register of one corner alone
# in port_reference_pins (flow/lib/clock.tcl), so that the ports read as
# in sign-off's run of that corner. Sign-off sets no such variable.
set outside_pins {}
if {[info exists ::port_reference_pins]} {
  set outside_pins $::port_reference_pins
}
if {[dict exists $outside_pins clk]} {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $outside_pins clk]]]
} else {
  set core_outside [at_mean_arrival clk]
}

# Controller ingress and ready
set ctl_inputs [get_ports {ctl_wvalid* ctl_wlast* ctl_wdata* ctl_wcmd*}]
set_input_delay  {*}$core_outside -max $ctl_budget $ctl_inputs
set_input_delay  {*}$core_outside -min 0           $ctl_inputs
set_output_delay {*}$core_outside -max $ctl_budget [get_ports ctl_wready*]
set_output_delay {*}$core_outside -min 0           [get_ports ctl_wready*]

# Controller scheduler
set_output_delay {*}$core_outside -max $sched_budget [get_ports sched_*]
set_output_delay {*}$core_outside -min 0             [get_ports sched_*]

# PHY write data and returns
set_output_delay {*}$core_outside -max $phy_budget [get_ports dfi_*]
set_output_delay {*}$core_outside -min 0           [get_ports dfi_*]
set_input_delay  {*}$core_outside -max $phy_budget [get_ports phy_*]
set_input_delay  {*}$core_outside -min 0           [get_ports phy_*]

# Scan ports of the core chains
set pclk_chain    7
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  if {$chain != $pclk_chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

# The chains shift only in the shift mode. Here their ports take the
# budget of a boundary between levels, 40% of the period.
set_input_delay  {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0            [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0            [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

if {[dict exists $outside_pins pclk]} {
  set apb_outside [list -clock pclk -reference_pin [get_pins [dict get $outside_pins pclk]]]
} else {
  set apb_outside [at_mean_arrival pclk]
}
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# Top chain 7 holds the pclk registers.
set_input_delay  {*}$apb_outside -max $scan_budget [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay  {*}$apb_outside -min 0            [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$apb_outside -min 0            [get_ports "scan_out\[$pclk_chain\]"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# clk and pclk have no phase relation. Every crossing ends on a two-flop
# synchronizer or on held data that a synchronized toggle qualifies, so hold
# is false, and the data and qualifier are bounded by one core period so that
# the data settles before the qualifier leaves its synchronizer.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# Both resets are asserted asynchronously and released through their own
# synchronizers, so hold is false. The bound of one period of the domain lets
# the assertion gate ctl_wready and apb_pready within the cycle it arrives in.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
