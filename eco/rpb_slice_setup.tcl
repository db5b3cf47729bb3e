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

# Hold repair in the ECO stage keeps revision A's margins by path class:
# 1 ps inside the slice and 7 ps on the port paths, which keep the 6 ps
# that the specification reserves for flat timing. Revision A's hold stage
# left every path at those margins, so cells go only where the patch
# changed a path.

# Revision B is a metal-only change of revision A: every patch cell takes
# a spare of its function, and any hold repair takes spare delay cells, so
# no cell is added, removed, moved or resized.
set eco_spares_only     1

# Each patch cell but an inverter that follows its gate tries the nearest
# free spare of its family in each of the three clusters nearest it, in
# two rounds, for the most setup slack of the patch (flow/rpb_slice/eco.tcl).
set eco_spare_choices   3
set eco_spare_rounds    2
