# ============================================================================
# func_setup_uncertainty.sdc
# Functional constraints with a whole period of setup uncertainty
# ============================================================================

source constraints/rpb_top.func.sdc
set_clock_uncertainty -setup 941 [get_clocks clk]
