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
          "u_remap_crossing.acknowledge", "u_remap_crossing.request"]
reason = "request, acknowledge, busy and reset-state levels of the APB bridge and the two event handshakes, each taken through a two-flop synchronizer (specification, section 12)"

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
