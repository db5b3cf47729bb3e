# ============================================================================
# rpb_slice_eco.toml
# Sign-off configuration of the revision B slice
# ============================================================================

include = "signoff/rpb_slice.limits.toml"
design = "build/rev_b/designs/rpb_slice.json"

# The synthesized netlist is revision B's, so that equiv proves the routed
# revision B against the changed RTL.
[files]
synth = "build/rev_b/rpb_slice/1_synth.v"
odb   = "build/rev_b/rpb_slice/7_final.odb"
gds   = "build/rev_b/rpb_slice/7_final.gds"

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
model = ["build/rev_b/tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["build/rev_b/tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/rev_b/tb/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement, and the chains are stitched by location after it"

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------

# Revision A's final database is the start. The ECO takes spare cells of
# revision A's base and changes only wires and vias, so cells, places and
# fill stay as they are, with ports, pins, outline and clock tree.
[frozen]
start = "build/rpb_slice/7_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[goal]]
figure = "eco_cells_added_and_moved"
value  = "cells_added + cells_moved"
max    = 150
