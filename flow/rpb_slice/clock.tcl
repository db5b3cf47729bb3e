# ============================================================================
# clock.tcl
# rpb_slice clock tree stage
# ============================================================================

# The tree grows from the clk pin in the middle of the north edge, with the
# SRAM clock pins on the register tree. This stage is not written yet, so
# it stops rather than pass an unclocked database on.

error "rpb_slice: the clock tree stage is not written yet"
