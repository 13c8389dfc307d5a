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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["sch_sts_data[10]", "sch_sts_data[11]", "sch_sts_data[12]", "sch_sts_data[13]", "sch_sts_data[14]", "sch_sts_data[15]", "sch_sts_data[16]",
          "sch_sts_data[17]", "sch_sts_data[18]", "sch_sts_data[19]", "sch_sts_data[20]", "sch_sts_data[21]", "sch_sts_data[22]", "sch_sts_data[23]",
          "sch_sts_data[34]", "sch_sts_data[35]", "sch_sts_data[36]", "sch_sts_data[37]", "sch_sts_data[38]", "sch_sts_data[39]", "sch_sts_data[40]",
          "sch_sts_data[41]", "sch_sts_data[42]", "sch_sts_data[43]", "sch_sts_data[44]", "sch_sts_data[45]", "sch_sts_data[46]", "sch_sts_data[47]",
          "sch_sts_data[58]", "sch_sts_data[59]", "sch_sts_data[60]", "sch_sts_data[61]", "sch_sts_data[62]", "sch_sts_data[63]", "sch_sts_data[64]",
          "sch_sts_data[65]", "sch_sts_data[66]", "sch_sts_data[67]", "sch_sts_data[68]", "sch_sts_data[69]", "sch_sts_data[70]", "sch_sts_data[71]",
          "sch_sts_data[82]", "sch_sts_data[83]", "sch_sts_data[84]", "sch_sts_data[85]", "sch_sts_data[86]", "sch_sts_data[87]", "sch_sts_data[88]",
          "sch_sts_data[89]", "sch_sts_data[90]", "sch_sts_data[91]", "sch_sts_data[92]", "sch_sts_data[93]", "sch_sts_data[94]", "sch_sts_data[95]",
          "sch_sts_data[106]", "sch_sts_data[107]", "sch_sts_data[108]", "sch_sts_data[109]", "sch_sts_data[110]", "sch_sts_data[111]", "sch_sts_data[112]",
          "sch_sts_data[113]", "sch_sts_data[114]", "sch_sts_data[115]", "sch_sts_data[116]", "sch_sts_data[117]", "sch_sts_data[118]", "sch_sts_data[119]",
          "sch_sts_data[130]", "sch_sts_data[131]", "sch_sts_data[132]", "sch_sts_data[133]", "sch_sts_data[134]", "sch_sts_data[135]", "sch_sts_data[136]",
          "sch_sts_data[137]", "sch_sts_data[138]", "sch_sts_data[139]", "sch_sts_data[140]", "sch_sts_data[141]", "sch_sts_data[142]", "sch_sts_data[143]",
          "sch_sts_data[154]", "sch_sts_data[155]", "sch_sts_data[156]", "sch_sts_data[157]", "sch_sts_data[158]", "sch_sts_data[159]", "sch_sts_data[160]",
          "sch_sts_data[161]", "sch_sts_data[162]", "sch_sts_data[163]", "sch_sts_data[164]", "sch_sts_data[165]", "sch_sts_data[166]", "sch_sts_data[167]",
          "sch_sts_data[178]", "sch_sts_data[179]", "sch_sts_data[180]", "sch_sts_data[181]", "sch_sts_data[182]", "sch_sts_data[183]", "sch_sts_data[184]",
          "sch_sts_data[185]", "sch_sts_data[186]", "sch_sts_data[187]", "sch_sts_data[188]", "sch_sts_data[189]", "sch_sts_data[190]", "sch_sts_data[191]"]
reason = "status bits 23 to 10 of each pseudo-channel are ignored (interface, section 3.4)"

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
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "sch_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.375]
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
