# ============================================================================
# ras_channel_group.toml
# Sign-off configuration of the channel-group partition
# ============================================================================

include = "signoff/ras_channel_group.limits.toml"
design  = "designs/ras_channel_group.json"

[files]
synth = "build/synth/ras_channel_group/netlist.v"
def   = "build/flow/ras_channel_group/final.def"
gds   = "build/flow/ras_channel_group/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ras_channel_group.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ras_channel_group.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The bench runs the whole block, so the stack's memories need models too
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
# Port budgets of the partition, from the block's (specification, section 11)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "noc_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sch_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "spine_group_id*"
modes     = ["func"]
input_ns  = [0.0, 0.0833]
output_ns = [0.0, 0.0833]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "spine_group_id*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "spine_*"
modes     = ["func"]
input_ns  = [0.0, 0.5365]
output_ns = [0.0, 0.5365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "spine_*"
modes     = ["shift"]
input_ns  = [0.0, 5.12]
output_ns = [0.0, 5.12]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5833]
output_ns = [0.0, 0.5833]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
