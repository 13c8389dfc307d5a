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
# Clock-domain crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_apb.request", "u_bridge_core.acknowledge", "u_bridge_core.busy", "u_bridge_core.reset_state",
          "u_refusal_crossing.acknowledge", "u_refusal_crossing.request",
          "u_remap_crossing.acknowledge", "u_remap_crossing.request",
          "u_limit_crossing.acknowledge", "u_limit_crossing.request"]
reason = "request, acknowledge, busy and reset-state levels of the APB bridge and the three event handshakes, each taken through a two-flop synchronizer (specification, section 12)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.stage2"]
to     = ["u_refusal_crossing.u_reset_state_sync.stage1", "u_remap_crossing.u_reset_state_sync.stage1",
          "u_limit_crossing.u_reset_state_sync.stage1"]
reason = "the APB domain's reset state, taken into the core side of each event handshake through a two-flop synchronizer, so that events raised during an APB reset are dropped (interface, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset, asserted at once and released through the two-flop synchronizer"

# The spine's two reset pipeline stages are set by the synchronized reset as
# it is asserted, which the crossing search traces back to the pin; they are
# set together and released in step with the synchronizer, one a cycle
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["core_reset_pipe"]
modes  = ["func"]
reason = "the spine's reset pipeline, set together with the synchronizer's output as the reset is asserted and released from it one stage a cycle"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes  = ["func"]
reason = "APB reset, asserted at once and released through the two-flop synchronizer"

# Synthesis builds the APB domain's reset select, test_mode ? ~apb_rst_n :
# ~stage2, as one OA222 whose consensus term keeps a structural path from the
# pin past the case analysis of test_mode
[[crossing]]
scheme = "other"
from   = ["apb_rst_n"]
to     = ["u_apb_regs.irq", "u_apb_regs.irq_enable", "u_apb_regs.irq_status", "u_bridge_apb.local_pending",
          "u_bridge_apb.request", "u_bridge_apb.request_address", "u_bridge_apb.request_wdata",
          "u_bridge_apb.request_write", "u_bridge_apb.response_data", "u_bridge_apb.response_error",
          "u_bridge_apb.state", "u_limit_crossing.u_reset_state_sync.stage1",
          "u_refusal_crossing.u_reset_state_sync.stage1", "u_remap_crossing.u_reset_state_sync.stage1"]
modes  = ["func"]
reason = "the synchronous reset of the APB domain's registers is test_mode ? ~apb_rst_n : ~stage2 in the RTL, and the routed netlist is proved equal to it (equivalence); the gate's third term, apb_rst_n OR the synchronizer's term, is absorbed by the synchronizer's term when test_mode is 0, so in the func mode apb_rst_n reaches these registers only through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_apb.request_write", "u_bridge_apb.request_wdata", "u_bridge_apb.request_address"]
to     = ["u_bridge_core.access_write", "u_bridge_core.access_wdata", "u_bridge_core.access_address"]
reason = "held by the APB half from request to acknowledge, and taken by the core half on its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.acknowledge_error", "u_bridge_core.acknowledge_rdata"]
to     = ["u_bridge_apb.response_error", "u_bridge_apb.response_data"]
reason = "held by the core half until the request falls, and taken by the APB half on its synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_group*.scan_in", "u_stack.scan_in"]
modes  = ["func"]
reason = "scan inputs, asynchronous in the func mode by the constraints' setup false path; scan_en at 0 holds every scan mux on its functional input, so no register takes them, as equivalence with scan_en at 0 proves"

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chip's bumps feed the M9 straps, one rail to a bump on a 50 um pitch,
# each over its 16 um footprint on the strap under it (specification,
# section 10); make bump-sources writes the points from the routed top
[power]
# ---- bump feed points, written by scripts/bump_sources.py ----
sources.VDD = [["M9", 38.040, 16.000], ["M9", 38.040, 18.000], ["M9", 38.040, 20.000], ["M9", 38.040, 22.000], ["M9", 38.040, 24.000], ["M9", 38.040, 26.000], ["M9", 38.040, 28.000], ["M9", 38.040, 30.000], ["M9", 38.040, 32.000], ["M9", 38.040, 66.000], ["M9", 38.040, 68.000], ["M9", 38.040, 70.000], ["M9", 38.040, 72.000], ["M9", 38.040, 74.000], ["M9", 38.040, 76.000], ["M9", 38.040, 78.000], ["M9", 38.040, 80.000], ["M9", 38.040, 82.000], ["M9", 38.040, 116.000], ["M9", 38.040, 118.000], ["M9", 38.040, 120.000], ["M9", 38.040, 122.000], ["M9", 38.040, 124.000], ["M9", 38.040, 126.000], ["M9", 38.040, 128.000], ["M9", 38.040, 130.000], ["M9", 38.040, 132.000], ["M9", 88.040, 16.000], ["M9", 88.040, 18.000], ["M9", 88.040, 20.000], ["M9", 88.040, 22.000], ["M9", 88.040, 24.000], ["M9", 88.040, 26.000], ["M9", 88.040, 28.000], ["M9", 88.040, 30.000], ["M9", 88.040, 32.000], ["M9", 88.040, 66.000], ["M9", 88.040, 68.000], ["M9", 88.040, 70.000], ["M9", 88.040, 72.000], ["M9", 88.040, 74.000], ["M9", 88.040, 76.000], ["M9", 88.040, 78.000], ["M9", 88.040, 80.000], ["M9", 88.040, 82.000], ["M9", 88.040, 116.000], ["M9", 88.040, 118.000], ["M9", 88.040, 120.000], ["M9", 88.040, 122.000], ["M9", 88.040, 124.000], ["M9", 88.040, 126.000], ["M9", 88.040, 128.000], ["M9", 88.040, 130.000], ["M9", 88.040, 132.000], ["M9", 138.040, 16.000], ["M9", 138.040, 18.000], ["M9", 138.040, 20.000], ["M9", 138.040, 22.000], ["M9", 138.040, 24.000], ["M9", 138.040, 26.000], ["M9", 138.040, 28.000], ["M9", 138.040, 30.000], ["M9", 138.040, 32.000], ["M9", 138.040, 66.000], ["M9", 138.040, 68.000], ["M9", 138.040, 70.000], ["M9", 138.040, 72.000], ["M9", 138.040, 74.000], ["M9", 138.040, 76.000], ["M9", 138.040, 78.000], ["M9", 138.040, 80.000], ["M9", 138.040, 82.000], ["M9", 138.040, 116.000], ["M9", 138.040, 118.000], ["M9", 138.040, 120.000], ["M9", 138.040, 122.000], ["M9", 138.040, 124.000], ["M9", 138.040, 126.000], ["M9", 138.040, 128.000], ["M9", 138.040, 130.000], ["M9", 138.040, 132.000], ["M9", 188.040, 16.000], ["M9", 188.040, 18.000], ["M9", 188.040, 20.000], ["M9", 188.040, 22.000], ["M9", 188.040, 24.000], ["M9", 188.040, 26.000], ["M9", 188.040, 28.000], ["M9", 188.040, 30.000], ["M9", 188.040, 32.000], ["M9", 188.040, 66.000], ["M9", 188.040, 68.000], ["M9", 188.040, 70.000], ["M9", 188.040, 72.000], ["M9", 188.040, 74.000], ["M9", 188.040, 76.000], ["M9", 188.040, 78.000], ["M9", 188.040, 80.000], ["M9", 188.040, 82.000], ["M9", 188.040, 116.000], ["M9", 188.040, 118.000], ["M9", 188.040, 120.000], ["M9", 188.040, 122.000], ["M9", 188.040, 124.000], ["M9", 188.040, 126.000], ["M9", 188.040, 128.000], ["M9", 188.040, 130.000], ["M9", 188.040, 132.000], ["M9", 238.040, 16.000], ["M9", 238.040, 18.000], ["M9", 238.040, 20.000], ["M9", 238.040, 22.000], ["M9", 238.040, 24.000], ["M9", 238.040, 26.000], ["M9", 238.040, 28.000], ["M9", 238.040, 30.000], ["M9", 238.040, 32.000], ["M9", 238.040, 66.000], ["M9", 238.040, 68.000], ["M9", 238.040, 70.000], ["M9", 238.040, 72.000], ["M9", 238.040, 74.000], ["M9", 238.040, 76.000], ["M9", 238.040, 78.000], ["M9", 238.040, 80.000], ["M9", 238.040, 82.000], ["M9", 238.040, 116.000], ["M9", 238.040, 118.000], ["M9", 238.040, 120.000], ["M9", 238.040, 122.000], ["M9", 238.040, 124.000], ["M9", 238.040, 126.000], ["M9", 238.040, 128.000], ["M9", 238.040, 130.000], ["M9", 238.040, 132.000], ["M9", 288.040, 16.000], ["M9", 288.040, 18.000], ["M9", 288.040, 20.000], ["M9", 288.040, 22.000], ["M9", 288.040, 24.000], ["M9", 288.040, 26.000], ["M9", 288.040, 28.000], ["M9", 288.040, 30.000], ["M9", 288.040, 32.000], ["M9", 288.040, 66.000], ["M9", 288.040, 68.000], ["M9", 288.040, 70.000], ["M9", 288.040, 72.000], ["M9", 288.040, 74.000], ["M9", 288.040, 76.000], ["M9", 288.040, 78.000], ["M9", 288.040, 80.000], ["M9", 288.040, 82.000], ["M9", 288.040, 116.000], ["M9", 288.040, 118.000], ["M9", 288.040, 120.000], ["M9", 288.040, 122.000], ["M9", 288.040, 124.000], ["M9", 288.040, 126.000], ["M9", 288.040, 128.000], ["M9", 288.040, 130.000], ["M9", 288.040, 132.000], ["M9", 338.040, 16.000], ["M9", 338.040, 18.000], ["M9", 338.040, 20.000], ["M9", 338.040, 22.000], ["M9", 338.040, 24.000], ["M9", 338.040, 26.000], ["M9", 338.040, 28.000], ["M9", 338.040, 30.000], ["M9", 338.040, 32.000], ["M9", 338.040, 66.000], ["M9", 338.040, 68.000], ["M9", 338.040, 70.000], ["M9", 338.040, 72.000], ["M9", 338.040, 74.000], ["M9", 338.040, 76.000], ["M9", 338.040, 78.000], ["M9", 338.040, 80.000], ["M9", 338.040, 82.000], ["M9", 338.040, 116.000], ["M9", 338.040, 118.000], ["M9", 338.040, 120.000], ["M9", 338.040, 122.000], ["M9", 338.040, 124.000], ["M9", 338.040, 126.000], ["M9", 338.040, 128.000], ["M9", 338.040, 130.000], ["M9", 338.040, 132.000], ["M9", 388.040, 16.000], ["M9", 388.040, 18.000], ["M9", 388.040, 20.000], ["M9", 388.040, 22.000], ["M9", 388.040, 24.000], ["M9", 388.040, 26.000], ["M9", 388.040, 28.000], ["M9", 388.040, 30.000], ["M9", 388.040, 32.000], ["M9", 388.040, 66.000], ["M9", 388.040, 68.000], ["M9", 388.040, 70.000], ["M9", 388.040, 72.000], ["M9", 388.040, 74.000], ["M9", 388.040, 76.000], ["M9", 388.040, 78.000], ["M9", 388.040, 80.000], ["M9", 388.040, 82.000], ["M9", 388.040, 116.000], ["M9", 388.040, 118.000], ["M9", 388.040, 120.000], ["M9", 388.040, 122.000], ["M9", 388.040, 124.000], ["M9", 388.040, 126.000], ["M9", 388.040, 128.000], ["M9", 388.040, 130.000], ["M9", 388.040, 132.000], ["M9", 438.040, 16.000], ["M9", 438.040, 18.000], ["M9", 438.040, 20.000], ["M9", 438.040, 22.000], ["M9", 438.040, 24.000], ["M9", 438.040, 26.000], ["M9", 438.040, 28.000], ["M9", 438.040, 30.000], ["M9", 438.040, 32.000], ["M9", 438.040, 66.000], ["M9", 438.040, 68.000], ["M9", 438.040, 70.000], ["M9", 438.040, 72.000], ["M9", 438.040, 74.000], ["M9", 438.040, 76.000], ["M9", 438.040, 78.000], ["M9", 438.040, 80.000], ["M9", 438.040, 82.000], ["M9", 438.040, 116.000], ["M9", 438.040, 118.000], ["M9", 438.040, 120.000], ["M9", 438.040, 122.000], ["M9", 438.040, 124.000], ["M9", 438.040, 126.000], ["M9", 438.040, 128.000], ["M9", 438.040, 130.000], ["M9", 438.040, 132.000], ["M9", 488.040, 16.000], ["M9", 488.040, 18.000], ["M9", 488.040, 20.000], ["M9", 488.040, 22.000], ["M9", 488.040, 24.000], ["M9", 488.040, 26.000], ["M9", 488.040, 28.000], ["M9", 488.040, 30.000], ["M9", 488.040, 32.000], ["M9", 488.040, 66.000], ["M9", 488.040, 68.000], ["M9", 488.040, 70.000], ["M9", 488.040, 72.000], ["M9", 488.040, 74.000], ["M9", 488.040, 76.000], ["M9", 488.040, 78.000], ["M9", 488.040, 80.000], ["M9", 488.040, 82.000], ["M9", 488.040, 116.000], ["M9", 488.040, 118.000], ["M9", 488.040, 120.000], ["M9", 488.040, 122.000], ["M9", 488.040, 124.000], ["M9", 488.040, 126.000], ["M9", 488.040, 128.000], ["M9", 488.040, 130.000], ["M9", 488.040, 132.000], ["M9", 538.040, 16.000], ["M9", 538.040, 18.000], ["M9", 538.040, 20.000], ["M9", 538.040, 22.000], ["M9", 538.040, 24.000], ["M9", 538.040, 26.000], ["M9", 538.040, 28.000], ["M9", 538.040, 30.000], ["M9", 538.040, 32.000], ["M9", 538.040, 66.000], ["M9", 538.040, 68.000], ["M9", 538.040, 70.000], ["M9", 538.040, 72.000], ["M9", 538.040, 74.000], ["M9", 538.040, 76.000], ["M9", 538.040, 78.000], ["M9", 538.040, 80.000], ["M9", 538.040, 82.000], ["M9", 538.040, 116.000], ["M9", 538.040, 118.000], ["M9", 538.040, 120.000], ["M9", 538.040, 122.000], ["M9", 538.040, 124.000], ["M9", 538.040, 126.000], ["M9", 538.040, 128.000], ["M9", 538.040, 130.000], ["M9", 538.040, 132.000], ["M9", 588.040, 16.000], ["M9", 588.040, 18.000], ["M9", 588.040, 20.000], ["M9", 588.040, 22.000], ["M9", 588.040, 24.000], ["M9", 588.040, 26.000], ["M9", 588.040, 28.000], ["M9", 588.040, 30.000], ["M9", 588.040, 32.000], ["M9", 588.040, 66.000], ["M9", 588.040, 68.000], ["M9", 588.040, 70.000], ["M9", 588.040, 72.000], ["M9", 588.040, 74.000], ["M9", 588.040, 76.000], ["M9", 588.040, 78.000], ["M9", 588.040, 80.000], ["M9", 588.040, 82.000], ["M9", 588.040, 116.000], ["M9", 588.040, 118.000], ["M9", 588.040, 120.000], ["M9", 588.040, 122.000], ["M9", 588.040, 124.000], ["M9", 588.040, 126.000], ["M9", 588.040, 128.000], ["M9", 588.040, 130.000], ["M9", 588.040, 132.000], ["M9", 638.040, 16.000], ["M9", 638.040, 18.000], ["M9", 638.040, 20.000], ["M9", 638.040, 22.000], ["M9", 638.040, 24.000], ["M9", 638.040, 26.000], ["M9", 638.040, 28.000], ["M9", 638.040, 30.000], ["M9", 638.040, 32.000], ["M9", 638.040, 66.000], ["M9", 638.040, 68.000], ["M9", 638.040, 70.000], ["M9", 638.040, 72.000], ["M9", 638.040, 74.000], ["M9", 638.040, 76.000], ["M9", 638.040, 78.000], ["M9", 638.040, 80.000], ["M9", 638.040, 82.000], ["M9", 638.040, 116.000], ["M9", 638.040, 118.000], ["M9", 638.040, 120.000], ["M9", 638.040, 122.000], ["M9", 638.040, 124.000], ["M9", 638.040, 126.000], ["M9", 638.040, 128.000], ["M9", 638.040, 130.000], ["M9", 638.040, 132.000], ["M9", 688.040, 16.000], ["M9", 688.040, 18.000], ["M9", 688.040, 20.000], ["M9", 688.040, 22.000], ["M9", 688.040, 24.000], ["M9", 688.040, 26.000], ["M9", 688.040, 28.000], ["M9", 688.040, 30.000], ["M9", 688.040, 32.000], ["M9", 688.040, 66.000], ["M9", 688.040, 68.000], ["M9", 688.040, 70.000], ["M9", 688.040, 72.000], ["M9", 688.040, 74.000], ["M9", 688.040, 76.000], ["M9", 688.040, 78.000], ["M9", 688.040, 80.000], ["M9", 688.040, 82.000], ["M9", 688.040, 116.000], ["M9", 688.040, 118.000], ["M9", 688.040, 120.000], ["M9", 688.040, 122.000], ["M9", 688.040, 124.000], ["M9", 688.040, 126.000], ["M9", 688.040, 128.000], ["M9", 688.040, 130.000], ["M9", 688.040, 132.000], ["M9", 738.040, 16.000], ["M9", 738.040, 18.000], ["M9", 738.040, 20.000], ["M9", 738.040, 22.000], ["M9", 738.040, 24.000], ["M9", 738.040, 26.000], ["M9", 738.040, 28.000], ["M9", 738.040, 30.000], ["M9", 738.040, 32.000], ["M9", 738.040, 66.000], ["M9", 738.040, 68.000], ["M9", 738.040, 70.000], ["M9", 738.040, 72.000], ["M9", 738.040, 74.000], ["M9", 738.040, 76.000], ["M9", 738.040, 78.000], ["M9", 738.040, 80.000], ["M9", 738.040, 82.000], ["M9", 738.040, 116.000], ["M9", 738.040, 118.000], ["M9", 738.040, 120.000], ["M9", 738.040, 122.000], ["M9", 738.040, 124.000], ["M9", 738.040, 126.000], ["M9", 738.040, 128.000], ["M9", 738.040, 130.000], ["M9", 738.040, 132.000], ["M9", 788.040, 16.000], ["M9", 788.040, 18.000], ["M9", 788.040, 20.000], ["M9", 788.040, 22.000], ["M9", 788.040, 24.000], ["M9", 788.040, 26.000], ["M9", 788.040, 28.000], ["M9", 788.040, 30.000], ["M9", 788.040, 32.000], ["M9", 788.040, 66.000], ["M9", 788.040, 68.000], ["M9", 788.040, 70.000], ["M9", 788.040, 72.000], ["M9", 788.040, 74.000], ["M9", 788.040, 76.000], ["M9", 788.040, 78.000], ["M9", 788.040, 80.000], ["M9", 788.040, 82.000], ["M9", 788.040, 116.000], ["M9", 788.040, 118.000], ["M9", 788.040, 120.000], ["M9", 788.040, 122.000], ["M9", 788.040, 124.000], ["M9", 788.040, 126.000], ["M9", 788.040, 128.000], ["M9", 788.040, 130.000], ["M9", 788.040, 132.000], ["M9", 838.040, 16.000], ["M9", 838.040, 18.000], ["M9", 838.040, 20.000], ["M9", 838.040, 22.000], ["M9", 838.040, 24.000], ["M9", 838.040, 26.000], ["M9", 838.040, 28.000], ["M9", 838.040, 30.000], ["M9", 838.040, 32.000], ["M9", 838.040, 66.000], ["M9", 838.040, 68.000], ["M9", 838.040, 70.000], ["M9", 838.040, 72.000], ["M9", 838.040, 74.000], ["M9", 838.040, 76.000], ["M9", 838.040, 78.000], ["M9", 838.040, 80.000], ["M9", 838.040, 82.000], ["M9", 838.040, 116.000], ["M9", 838.040, 118.000], ["M9", 838.040, 120.000], ["M9", 838.040, 122.000], ["M9", 838.040, 124.000], ["M9", 838.040, 126.000], ["M9", 838.040, 128.000], ["M9", 838.040, 130.000], ["M9", 838.040, 132.000], ["M9", 888.040, 16.000], ["M9", 888.040, 18.000], ["M9", 888.040, 20.000], ["M9", 888.040, 22.000], ["M9", 888.040, 24.000], ["M9", 888.040, 26.000], ["M9", 888.040, 28.000], ["M9", 888.040, 30.000], ["M9", 888.040, 32.000], ["M9", 888.040, 66.000], ["M9", 888.040, 68.000], ["M9", 888.040, 70.000], ["M9", 888.040, 72.000], ["M9", 888.040, 74.000], ["M9", 888.040, 76.000], ["M9", 888.040, 78.000], ["M9", 888.040, 80.000], ["M9", 888.040, 82.000], ["M9", 888.040, 116.000], ["M9", 888.040, 118.000], ["M9", 888.040, 120.000], ["M9", 888.040, 122.000], ["M9", 888.040, 124.000], ["M9", 888.040, 126.000], ["M9", 888.040, 128.000], ["M9", 888.040, 130.000], ["M9", 888.040, 132.000], ["M9", 938.040, 16.000], ["M9", 938.040, 18.000], ["M9", 938.040, 20.000], ["M9", 938.040, 22.000], ["M9", 938.040, 24.000], ["M9", 938.040, 26.000], ["M9", 938.040, 28.000], ["M9", 938.040, 30.000], ["M9", 938.040, 32.000], ["M9", 938.040, 66.000], ["M9", 938.040, 68.000], ["M9", 938.040, 70.000], ["M9", 938.040, 72.000], ["M9", 938.040, 74.000], ["M9", 938.040, 76.000], ["M9", 938.040, 78.000], ["M9", 938.040, 80.000], ["M9", 938.040, 82.000], ["M9", 938.040, 116.000], ["M9", 938.040, 118.000], ["M9", 938.040, 120.000], ["M9", 938.040, 122.000], ["M9", 938.040, 124.000], ["M9", 938.040, 126.000], ["M9", 938.040, 128.000], ["M9", 938.040, 130.000], ["M9", 938.040, 132.000]]
sources.VSS = [["M9", 13.040, 16.000], ["M9", 13.040, 18.000], ["M9", 13.040, 20.000], ["M9", 13.040, 22.000], ["M9", 13.040, 24.000], ["M9", 13.040, 26.000], ["M9", 13.040, 28.000], ["M9", 13.040, 30.000], ["M9", 13.040, 32.000], ["M9", 13.040, 66.000], ["M9", 13.040, 68.000], ["M9", 13.040, 70.000], ["M9", 13.040, 72.000], ["M9", 13.040, 74.000], ["M9", 13.040, 76.000], ["M9", 13.040, 78.000], ["M9", 13.040, 80.000], ["M9", 13.040, 82.000], ["M9", 13.040, 116.000], ["M9", 13.040, 118.000], ["M9", 13.040, 120.000], ["M9", 13.040, 122.000], ["M9", 13.040, 124.000], ["M9", 13.040, 126.000], ["M9", 13.040, 128.000], ["M9", 13.040, 130.000], ["M9", 13.040, 132.000], ["M9", 63.040, 16.000], ["M9", 63.040, 18.000], ["M9", 63.040, 20.000], ["M9", 63.040, 22.000], ["M9", 63.040, 24.000], ["M9", 63.040, 26.000], ["M9", 63.040, 28.000], ["M9", 63.040, 30.000], ["M9", 63.040, 32.000], ["M9", 63.040, 66.000], ["M9", 63.040, 68.000], ["M9", 63.040, 70.000], ["M9", 63.040, 72.000], ["M9", 63.040, 74.000], ["M9", 63.040, 76.000], ["M9", 63.040, 78.000], ["M9", 63.040, 80.000], ["M9", 63.040, 82.000], ["M9", 63.040, 116.000], ["M9", 63.040, 118.000], ["M9", 63.040, 120.000], ["M9", 63.040, 122.000], ["M9", 63.040, 124.000], ["M9", 63.040, 126.000], ["M9", 63.040, 128.000], ["M9", 63.040, 130.000], ["M9", 63.040, 132.000], ["M9", 113.040, 16.000], ["M9", 113.040, 18.000], ["M9", 113.040, 20.000], ["M9", 113.040, 22.000], ["M9", 113.040, 24.000], ["M9", 113.040, 26.000], ["M9", 113.040, 28.000], ["M9", 113.040, 30.000], ["M9", 113.040, 32.000], ["M9", 113.040, 66.000], ["M9", 113.040, 68.000], ["M9", 113.040, 70.000], ["M9", 113.040, 72.000], ["M9", 113.040, 74.000], ["M9", 113.040, 76.000], ["M9", 113.040, 78.000], ["M9", 113.040, 80.000], ["M9", 113.040, 82.000], ["M9", 113.040, 116.000], ["M9", 113.040, 118.000], ["M9", 113.040, 120.000], ["M9", 113.040, 122.000], ["M9", 113.040, 124.000], ["M9", 113.040, 126.000], ["M9", 113.040, 128.000], ["M9", 113.040, 130.000], ["M9", 113.040, 132.000], ["M9", 163.040, 16.000], ["M9", 163.040, 18.000], ["M9", 163.040, 20.000], ["M9", 163.040, 22.000], ["M9", 163.040, 24.000], ["M9", 163.040, 26.000], ["M9", 163.040, 28.000], ["M9", 163.040, 30.000], ["M9", 163.040, 32.000], ["M9", 163.040, 66.000], ["M9", 163.040, 68.000], ["M9", 163.040, 70.000], ["M9", 163.040, 72.000], ["M9", 163.040, 74.000], ["M9", 163.040, 76.000], ["M9", 163.040, 78.000], ["M9", 163.040, 80.000], ["M9", 163.040, 82.000], ["M9", 163.040, 116.000], ["M9", 163.040, 118.000], ["M9", 163.040, 120.000], ["M9", 163.040, 122.000], ["M9", 163.040, 124.000], ["M9", 163.040, 126.000], ["M9", 163.040, 128.000], ["M9", 163.040, 130.000], ["M9", 163.040, 132.000], ["M9", 213.040, 16.000], ["M9", 213.040, 18.000], ["M9", 213.040, 20.000], ["M9", 213.040, 22.000], ["M9", 213.040, 24.000], ["M9", 213.040, 26.000], ["M9", 213.040, 28.000], ["M9", 213.040, 30.000], ["M9", 213.040, 32.000], ["M9", 213.040, 66.000], ["M9", 213.040, 68.000], ["M9", 213.040, 70.000], ["M9", 213.040, 72.000], ["M9", 213.040, 74.000], ["M9", 213.040, 76.000], ["M9", 213.040, 78.000], ["M9", 213.040, 80.000], ["M9", 213.040, 82.000], ["M9", 213.040, 116.000], ["M9", 213.040, 118.000], ["M9", 213.040, 120.000], ["M9", 213.040, 122.000], ["M9", 213.040, 124.000], ["M9", 213.040, 126.000], ["M9", 213.040, 128.000], ["M9", 213.040, 130.000], ["M9", 213.040, 132.000], ["M9", 263.040, 16.000], ["M9", 263.040, 18.000], ["M9", 263.040, 20.000], ["M9", 263.040, 22.000], ["M9", 263.040, 24.000], ["M9", 263.040, 26.000], ["M9", 263.040, 28.000], ["M9", 263.040, 30.000], ["M9", 263.040, 32.000], ["M9", 263.040, 66.000], ["M9", 263.040, 68.000], ["M9", 263.040, 70.000], ["M9", 263.040, 72.000], ["M9", 263.040, 74.000], ["M9", 263.040, 76.000], ["M9", 263.040, 78.000], ["M9", 263.040, 80.000], ["M9", 263.040, 82.000], ["M9", 263.040, 116.000], ["M9", 263.040, 118.000], ["M9", 263.040, 120.000], ["M9", 263.040, 122.000], ["M9", 263.040, 124.000], ["M9", 263.040, 126.000], ["M9", 263.040, 128.000], ["M9", 263.040, 130.000], ["M9", 263.040, 132.000], ["M9", 313.040, 16.000], ["M9", 313.040, 18.000], ["M9", 313.040, 20.000], ["M9", 313.040, 22.000], ["M9", 313.040, 24.000], ["M9", 313.040, 26.000], ["M9", 313.040, 28.000], ["M9", 313.040, 30.000], ["M9", 313.040, 32.000], ["M9", 313.040, 66.000], ["M9", 313.040, 68.000], ["M9", 313.040, 70.000], ["M9", 313.040, 72.000], ["M9", 313.040, 74.000], ["M9", 313.040, 76.000], ["M9", 313.040, 78.000], ["M9", 313.040, 80.000], ["M9", 313.040, 82.000], ["M9", 313.040, 116.000], ["M9", 313.040, 118.000], ["M9", 313.040, 120.000], ["M9", 313.040, 122.000], ["M9", 313.040, 124.000], ["M9", 313.040, 126.000], ["M9", 313.040, 128.000], ["M9", 313.040, 130.000], ["M9", 313.040, 132.000], ["M9", 363.040, 16.000], ["M9", 363.040, 18.000], ["M9", 363.040, 20.000], ["M9", 363.040, 22.000], ["M9", 363.040, 24.000], ["M9", 363.040, 26.000], ["M9", 363.040, 28.000], ["M9", 363.040, 30.000], ["M9", 363.040, 32.000], ["M9", 363.040, 66.000], ["M9", 363.040, 68.000], ["M9", 363.040, 70.000], ["M9", 363.040, 72.000], ["M9", 363.040, 74.000], ["M9", 363.040, 76.000], ["M9", 363.040, 78.000], ["M9", 363.040, 80.000], ["M9", 363.040, 82.000], ["M9", 363.040, 116.000], ["M9", 363.040, 118.000], ["M9", 363.040, 120.000], ["M9", 363.040, 122.000], ["M9", 363.040, 124.000], ["M9", 363.040, 126.000], ["M9", 363.040, 128.000], ["M9", 363.040, 130.000], ["M9", 363.040, 132.000], ["M9", 413.040, 16.000], ["M9", 413.040, 18.000], ["M9", 413.040, 20.000], ["M9", 413.040, 22.000], ["M9", 413.040, 24.000], ["M9", 413.040, 26.000], ["M9", 413.040, 28.000], ["M9", 413.040, 30.000], ["M9", 413.040, 32.000], ["M9", 413.040, 66.000], ["M9", 413.040, 68.000], ["M9", 413.040, 70.000], ["M9", 413.040, 72.000], ["M9", 413.040, 74.000], ["M9", 413.040, 76.000], ["M9", 413.040, 78.000], ["M9", 413.040, 80.000], ["M9", 413.040, 82.000], ["M9", 413.040, 116.000], ["M9", 413.040, 118.000], ["M9", 413.040, 120.000], ["M9", 413.040, 122.000], ["M9", 413.040, 124.000], ["M9", 413.040, 126.000], ["M9", 413.040, 128.000], ["M9", 413.040, 130.000], ["M9", 413.040, 132.000], ["M9", 463.040, 16.000], ["M9", 463.040, 18.000], ["M9", 463.040, 20.000], ["M9", 463.040, 22.000], ["M9", 463.040, 24.000], ["M9", 463.040, 26.000], ["M9", 463.040, 28.000], ["M9", 463.040, 30.000], ["M9", 463.040, 32.000], ["M9", 463.040, 66.000], ["M9", 463.040, 68.000], ["M9", 463.040, 70.000], ["M9", 463.040, 72.000], ["M9", 463.040, 74.000], ["M9", 463.040, 76.000], ["M9", 463.040, 78.000], ["M9", 463.040, 80.000], ["M9", 463.040, 82.000], ["M9", 463.040, 116.000], ["M9", 463.040, 118.000], ["M9", 463.040, 120.000], ["M9", 463.040, 122.000], ["M9", 463.040, 124.000], ["M9", 463.040, 126.000], ["M9", 463.040, 128.000], ["M9", 463.040, 130.000], ["M9", 463.040, 132.000], ["M9", 513.040, 16.000], ["M9", 513.040, 18.000], ["M9", 513.040, 20.000], ["M9", 513.040, 22.000], ["M9", 513.040, 24.000], ["M9", 513.040, 26.000], ["M9", 513.040, 28.000], ["M9", 513.040, 30.000], ["M9", 513.040, 32.000], ["M9", 513.040, 66.000], ["M9", 513.040, 68.000], ["M9", 513.040, 70.000], ["M9", 513.040, 72.000], ["M9", 513.040, 74.000], ["M9", 513.040, 76.000], ["M9", 513.040, 78.000], ["M9", 513.040, 80.000], ["M9", 513.040, 82.000], ["M9", 513.040, 116.000], ["M9", 513.040, 118.000], ["M9", 513.040, 120.000], ["M9", 513.040, 122.000], ["M9", 513.040, 124.000], ["M9", 513.040, 126.000], ["M9", 513.040, 128.000], ["M9", 513.040, 130.000], ["M9", 513.040, 132.000], ["M9", 563.040, 16.000], ["M9", 563.040, 18.000], ["M9", 563.040, 20.000], ["M9", 563.040, 22.000], ["M9", 563.040, 24.000], ["M9", 563.040, 26.000], ["M9", 563.040, 28.000], ["M9", 563.040, 30.000], ["M9", 563.040, 32.000], ["M9", 563.040, 66.000], ["M9", 563.040, 68.000], ["M9", 563.040, 70.000], ["M9", 563.040, 72.000], ["M9", 563.040, 74.000], ["M9", 563.040, 76.000], ["M9", 563.040, 78.000], ["M9", 563.040, 80.000], ["M9", 563.040, 82.000], ["M9", 563.040, 116.000], ["M9", 563.040, 118.000], ["M9", 563.040, 120.000], ["M9", 563.040, 122.000], ["M9", 563.040, 124.000], ["M9", 563.040, 126.000], ["M9", 563.040, 128.000], ["M9", 563.040, 130.000], ["M9", 563.040, 132.000], ["M9", 613.040, 16.000], ["M9", 613.040, 18.000], ["M9", 613.040, 20.000], ["M9", 613.040, 22.000], ["M9", 613.040, 24.000], ["M9", 613.040, 26.000], ["M9", 613.040, 28.000], ["M9", 613.040, 30.000], ["M9", 613.040, 32.000], ["M9", 613.040, 66.000], ["M9", 613.040, 68.000], ["M9", 613.040, 70.000], ["M9", 613.040, 72.000], ["M9", 613.040, 74.000], ["M9", 613.040, 76.000], ["M9", 613.040, 78.000], ["M9", 613.040, 80.000], ["M9", 613.040, 82.000], ["M9", 613.040, 116.000], ["M9", 613.040, 118.000], ["M9", 613.040, 120.000], ["M9", 613.040, 122.000], ["M9", 613.040, 124.000], ["M9", 613.040, 126.000], ["M9", 613.040, 128.000], ["M9", 613.040, 130.000], ["M9", 613.040, 132.000], ["M9", 663.040, 16.000], ["M9", 663.040, 18.000], ["M9", 663.040, 20.000], ["M9", 663.040, 22.000], ["M9", 663.040, 24.000], ["M9", 663.040, 26.000], ["M9", 663.040, 28.000], ["M9", 663.040, 30.000], ["M9", 663.040, 32.000], ["M9", 663.040, 66.000], ["M9", 663.040, 68.000], ["M9", 663.040, 70.000], ["M9", 663.040, 72.000], ["M9", 663.040, 74.000], ["M9", 663.040, 76.000], ["M9", 663.040, 78.000], ["M9", 663.040, 80.000], ["M9", 663.040, 82.000], ["M9", 663.040, 116.000], ["M9", 663.040, 118.000], ["M9", 663.040, 120.000], ["M9", 663.040, 122.000], ["M9", 663.040, 124.000], ["M9", 663.040, 126.000], ["M9", 663.040, 128.000], ["M9", 663.040, 130.000], ["M9", 663.040, 132.000], ["M9", 713.040, 16.000], ["M9", 713.040, 18.000], ["M9", 713.040, 20.000], ["M9", 713.040, 22.000], ["M9", 713.040, 24.000], ["M9", 713.040, 26.000], ["M9", 713.040, 28.000], ["M9", 713.040, 30.000], ["M9", 713.040, 32.000], ["M9", 713.040, 66.000], ["M9", 713.040, 68.000], ["M9", 713.040, 70.000], ["M9", 713.040, 72.000], ["M9", 713.040, 74.000], ["M9", 713.040, 76.000], ["M9", 713.040, 78.000], ["M9", 713.040, 80.000], ["M9", 713.040, 82.000], ["M9", 713.040, 116.000], ["M9", 713.040, 118.000], ["M9", 713.040, 120.000], ["M9", 713.040, 122.000], ["M9", 713.040, 124.000], ["M9", 713.040, 126.000], ["M9", 713.040, 128.000], ["M9", 713.040, 130.000], ["M9", 713.040, 132.000], ["M9", 763.040, 16.000], ["M9", 763.040, 18.000], ["M9", 763.040, 20.000], ["M9", 763.040, 22.000], ["M9", 763.040, 24.000], ["M9", 763.040, 26.000], ["M9", 763.040, 28.000], ["M9", 763.040, 30.000], ["M9", 763.040, 32.000], ["M9", 763.040, 66.000], ["M9", 763.040, 68.000], ["M9", 763.040, 70.000], ["M9", 763.040, 72.000], ["M9", 763.040, 74.000], ["M9", 763.040, 76.000], ["M9", 763.040, 78.000], ["M9", 763.040, 80.000], ["M9", 763.040, 82.000], ["M9", 763.040, 116.000], ["M9", 763.040, 118.000], ["M9", 763.040, 120.000], ["M9", 763.040, 122.000], ["M9", 763.040, 124.000], ["M9", 763.040, 126.000], ["M9", 763.040, 128.000], ["M9", 763.040, 130.000], ["M9", 763.040, 132.000], ["M9", 813.040, 16.000], ["M9", 813.040, 18.000], ["M9", 813.040, 20.000], ["M9", 813.040, 22.000], ["M9", 813.040, 24.000], ["M9", 813.040, 26.000], ["M9", 813.040, 28.000], ["M9", 813.040, 30.000], ["M9", 813.040, 32.000], ["M9", 813.040, 66.000], ["M9", 813.040, 68.000], ["M9", 813.040, 70.000], ["M9", 813.040, 72.000], ["M9", 813.040, 74.000], ["M9", 813.040, 76.000], ["M9", 813.040, 78.000], ["M9", 813.040, 80.000], ["M9", 813.040, 82.000], ["M9", 813.040, 116.000], ["M9", 813.040, 118.000], ["M9", 813.040, 120.000], ["M9", 813.040, 122.000], ["M9", 813.040, 124.000], ["M9", 813.040, 126.000], ["M9", 813.040, 128.000], ["M9", 813.040, 130.000], ["M9", 813.040, 132.000], ["M9", 863.040, 16.000], ["M9", 863.040, 18.000], ["M9", 863.040, 20.000], ["M9", 863.040, 22.000], ["M9", 863.040, 24.000], ["M9", 863.040, 26.000], ["M9", 863.040, 28.000], ["M9", 863.040, 30.000], ["M9", 863.040, 32.000], ["M9", 863.040, 66.000], ["M9", 863.040, 68.000], ["M9", 863.040, 70.000], ["M9", 863.040, 72.000], ["M9", 863.040, 74.000], ["M9", 863.040, 76.000], ["M9", 863.040, 78.000], ["M9", 863.040, 80.000], ["M9", 863.040, 82.000], ["M9", 863.040, 116.000], ["M9", 863.040, 118.000], ["M9", 863.040, 120.000], ["M9", 863.040, 122.000], ["M9", 863.040, 124.000], ["M9", 863.040, 126.000], ["M9", 863.040, 128.000], ["M9", 863.040, 130.000], ["M9", 863.040, 132.000], ["M9", 913.040, 16.000], ["M9", 913.040, 18.000], ["M9", 913.040, 20.000], ["M9", 913.040, 22.000], ["M9", 913.040, 24.000], ["M9", 913.040, 26.000], ["M9", 913.040, 28.000], ["M9", 913.040, 30.000], ["M9", 913.040, 32.000], ["M9", 913.040, 66.000], ["M9", 913.040, 68.000], ["M9", 913.040, 70.000], ["M9", 913.040, 72.000], ["M9", 913.040, 74.000], ["M9", 913.040, 76.000], ["M9", 913.040, 78.000], ["M9", 913.040, 80.000], ["M9", 913.040, 82.000], ["M9", 913.040, 116.000], ["M9", 913.040, 118.000], ["M9", 913.040, 120.000], ["M9", 913.040, 122.000], ["M9", 913.040, 124.000], ["M9", 913.040, 126.000], ["M9", 913.040, 128.000], ["M9", 913.040, 130.000], ["M9", 913.040, 132.000]]
# ---- end of bump feed points ----
