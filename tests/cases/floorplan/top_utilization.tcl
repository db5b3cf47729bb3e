# ============================================================================
# top_utilization.tcl
# Top utilization target far below the placed one
# ============================================================================
# expect: utilization

set target_utilization 50.0
