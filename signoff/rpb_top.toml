# ============================================================================
# rpb_top.toml
# Sign-off configuration of the rpb_top level
# ============================================================================

include = "signoff/rpb_top.limits.toml"
design = "design.json"

# The placed database stands in for the routed one until the layout is
# finished.
[files]
synth = "build/rpb_top/1_synth.v"
odb   = "build/rpb_top/3_place.odb"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpb_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The chains shift only in the shift mode. In the functional mode their
# ports take 40% of the period, the budget of a boundary between levels.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The slice abstract, written from the slice's placed database
[[macro]]
name = "rpb_slice"
lef  = "build/rpb_top/abstract/rpb_slice.lef"
lib  = { slow = "build/rpb_top/abstract/rpb_slice_SS.lib", typical = "build/rpb_top/abstract/rpb_slice_TT.lib", fast = "build/rpb_top/abstract/rpb_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement, and the chains are stitched after it"
