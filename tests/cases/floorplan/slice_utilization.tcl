# ============================================================================
# slice_utilization.tcl
# Slice utilization target far above the placed one
# ============================================================================
# expect: utilization

set target_utilization 60.0
