# ============================================================================
# ras_top.toml
# Sign-off configuration of the block top level
# ============================================================================

include  = "signoff/ras_top.limits.toml"
design   = "designs/ras_top.json"
patience = 3

# The partitions' views; before routing, make passes the placed views of the flow
[vars]
views = "build/handoff"

[files]
synth = "build/synth/ras_top/netlist.v"
def   = "build/flow/ras_top/final.def"
gds   = "build/flow/ras_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ras_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ras_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "ras_channel_group"
lef  = "$views/ras_channel_group/ras_channel_group.lef"
gds  = "build/flow/ras_channel_group/final.gds"
lib  = { slow = "$views/ras_channel_group/ras_channel_group_SS.lib", typical = "$views/ras_channel_group/ras_channel_group_TT.lib", fast = "$views/ras_channel_group/ras_channel_group_FF.lib" }

[[macro]]
name = "ras_stack"
lef  = "$views/ras_stack/ras_stack.lef"
gds  = "build/flow/ras_stack/final.gds"
lib  = { slow = "$views/ras_stack/ras_stack_SS.lib", typical = "$views/ras_stack/ras_stack_TT.lib", fast = "$views/ras_stack/ras_stack_FF.lib" }

# ----------------------------------------------------------------------------
# Memories inside the partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# ----------------------------------------------------------------------------
# Port budgets in the other mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "noc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0833]
output_ns = [0.0, 0.0833]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0
