# ============================================================================
# eco.tcl
# rpb_slice functional ECO on the routed database
# ============================================================================

# The revision B change is applied here to the routed partition, within
# 150 added or moved cells. This stage is not written yet, so it stops
# rather than pass an unchanged database on.

error "rpb_slice: the ECO stage is not written yet"
