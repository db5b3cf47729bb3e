# ============================================================================
# slice_views.sdc
# Clock of the rpb_slice timing views
# ============================================================================

# The views carry no port driver, load or derate: the top's own SDC sets
# those, and a driver here would count into every arc of the view.
create_clock -name clk -period 941 [get_ports clk]

# Before the slice has a tree its clock is one unbuffered net, whose wire
# delay would enter every arc of the views as clock latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
} else {
  set_ideal_network [get_ports clk]
}
