# ============================================================================
# rpb_slice.toml
# Sign-off configuration of the rpb_slice partition
# ============================================================================

include = "signoff/rpb_slice.limits.toml"
design = "designs/rpb_slice.json"

[files]
synth = "build/rpb_slice/1_synth.v"
odb   = "build/rpb_slice/7_final.odb"
gds   = "build/rpb_slice/7_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rpb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rpb_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# PHY ports: the top's budget plus 40 ps for its port buffer and stub
[[timing.port]]
name      = ["dfi_*", "phy_*"]
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["dfi_*", "phy_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.04]
output_ns = [0.0, 5.04]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Ports to the top: each side of the boundary keeps to 40% of the period,
# so the outside of the slice takes 60%
[[timing.port]]
name       = ["ing_*", "sch_*", "evt_*", "log_*", "cfg_*", "rst_n", "scan_in*", "scan_out*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement, and the chains are stitched by location after it"

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Each patch breaks one input of the placement flow, which must then stop
# with the message given.
[[fault]]
patch   = "tests/cases/flow_sdc_unmatched.patch"
command = "make slice-place"
says    = "names match nothing"
needs   = ["build/rpb_slice/1_synth.v", "build/rpb_slice/2_floorplan.odb", "build/rpb_slice/3_place.odb"]

[[fault]]
patch   = "tests/cases/flow_unconstrained.patch"
command = "make slice-place"
says    = "timing is not fully constrained"
needs   = ["build/rpb_slice/1_synth.v", "build/rpb_slice/2_floorplan.odb", "build/rpb_slice/3_place.odb"]

[[fault]]
patch   = "tests/cases/flow_macro_rotated.patch"
command = "make slice-place"
says    = "illegal macro placement"
needs   = ["build/rpb_slice/1_synth.v", "build/rpb_slice/2_floorplan.odb", "build/rpb_slice/3_place.odb"]

[[fault]]
patch   = "tests/cases/flow_supply_open.patch"
command = "make slice-place"
says    = "supply pins are not on their supply"
needs   = ["build/rpb_slice/1_synth.v", "build/rpb_slice/2_floorplan.odb", "build/rpb_slice/3_place.odb"]
