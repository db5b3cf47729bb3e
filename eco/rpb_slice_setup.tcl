# ============================================================================
# rpb_slice_setup.tcl
# Revision B slice settings over revision A's
# ============================================================================

source flow/rpb_slice/setup.tcl

# Every stage setting but the ECO's stays as in revision A, and the design
# files come from the patched copy.
set design_json  build/rev_b/designs/rpb_slice.json

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# The edit applies the functional patch of revision B. Its new cells are
# placed beside the read address registers of the data SRAMs, in the
# channel between the SRAM columns, within eco_room_margin um of them.
set eco_edit_script     flow/rpb_slice/eco.tcl
set eco_room_registers  {u_replay_buffer.east_row_q*}
set eco_room_margin     10.0

# Hold repair in the ECO stage keeps to the 6 ps that the specification
# reserves at the slice for flat timing, not the route stage's 12 ps: with
# 12 ps it adds cells at revision A endpoints that sign-off already passes
# (9.0 to 11.4 ps of hold slack), and those cells stack beside existing
# hold cells, where the ECO's detailed routing left an M2 short.
set eco_hold_margin     6
