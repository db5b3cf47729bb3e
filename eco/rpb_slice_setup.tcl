# ============================================================================
# rpb_slice_setup.tcl
# Revision B slice settings over revision A's
# ============================================================================

source flow/rpb_slice/setup.tcl

# Every stage setting stays as in revision A. Only the design files come
# from the patched copy.
set design_json  build/rev_b/designs/rpb_slice.json
