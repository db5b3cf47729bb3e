# ============================================================================
# rpb_top.toml
# Sign-off configuration of the rpb_top level
# ============================================================================

include = "signoff/rpb_top.limits.toml"
design = "design.json"

# The routed slice's timing views. Before the slice is routed, the checks
# before routing read the placed slice's abstract in their place
# (-D slice_views=build/rpb_top/abstract).
[vars]
slice_views = "build/rpb_slice/views"

[files]
synth = "build/rpb_top/1_synth.v"
odb   = "build/rpb_top/7_final.odb"
gds   = "build/rpb_top/7_final.gds"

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

# The slice's LEF is the abstract that the top was placed with. Its timing
# views and GDS come from the routed slice.
[[macro]]
name = "rpb_slice"
lef  = "build/rpb_top/abstract/rpb_slice.lef"
gds  = "build/rpb_slice/7_final.gds"
lib  = { slow = "$slice_views/rpb_slice_SS.lib", typical = "$slice_views/rpb_slice_TT.lib", fast = "$slice_views/rpb_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement, and the chains are stitched by location after it"
