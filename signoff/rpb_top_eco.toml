# ============================================================================
# rpb_top_eco.toml
# Sign-off of rpb_top with the revision B slice
# ============================================================================

include = "signoff/rpb_top.limits.toml"
design = "build/rev_b/design.json"

# Each tool's time-out is three times the default: the functional mode's
# timing session at SS ran past the default hour on the loaded machine
# (run 014), with 152,000 cells and four slices' views.
patience = 3

# The top's own layout is revision A's. Only the slice changes, so the
# block's GDS is the top's DEF streamed again with the revision B slice's
# GDS (make rev-b-block-gds), and the slice's views are those of the ECO
# database.
[vars]
slice_views = "build/rev_b/rpb_slice/views"

[files]
synth = "build/rpb_top/1_synth.v"
odb   = "build/rpb_top/7_final.odb"
gds   = "build/handoff/rev_b_block/rpb_top.gds"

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

# The top keeps the abstract that it was placed with, since the ECO leaves
# the slice's pins and outline as they are.
[[macro]]
name = "rpb_slice"
lef  = "build/rpb_top/abstract/rpb_slice.lef"
gds  = "build/rev_b/rpb_slice/7_final.gds"
lib  = { slow = "$slice_views/rpb_slice_SS.lib", typical = "$slice_views/rpb_slice_TT.lib", fast = "$slice_views/rpb_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at placement, and the chains are stitched by location after it"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The APB side and the core side talk by two toggle handshakes (a register
# access and a configuration load) and a reload flag; each toggle crosses
# through a two-stage rpb_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request_q", "u_apb_regs.config_seen_q", "u_apb_regs.core_request_q",
          "u_apb_regs.core_seen_q", "u_apb_regs.reload_q"]
reason = "toggle handshakes and the reload flag between pclk and clk, each through two flops"

# Each reset is asserted asynchronously and released through rpb_reset_sync.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset released through its own two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "APB reset released through its own two-stage reset synchroniser"

# The configuration registers are held in pclk while a load request
# crosses, and the core side copies them on a clock gated by the
# synchronised request. A register access holds its word and direction in
# pclk until the core side answers, and the core side takes them at the
# synchronised request; its answer is held in clk until the APB side sees
# the synchronised acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.win_step_q", "u_apb_regs.win_min_q", "u_apb_regs.win_init_q",
          "u_apb_regs.timeout_q", "u_apb_regs.ctrl_enable_q", "u_apb_regs.err_lo_q",
          "u_apb_regs.err_hi_q"]
reason = "configuration words held while the load request crosses, copied on its synchronised edge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.core_word_q", "u_apb_regs.core_write_q", "u_apb_regs.core_read_data_q"]
reason = "access word, direction and answer held until the other side's synchronised toggle"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# The APB4 slave takes a transfer in the setup phase, ignores the byte
# offset, the protection type and the strobes (which must be all ones on a
# write), and its widest writable field is 13 bits, as the interface
# document's APB section states.
[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB inputs that the specified slave does not use: access phase, byte offset, protection, strobes and bits above the widest field"
