# ============================================================================
# synth_paths.sdc
# Path constraints of the ECO's synthesis, read after the top's constraints
# ============================================================================
# The limit unit compares each channel's UE_COUNT with UE_LIMIT in one core
# cycle. Its cells go into the routed spine beside the sixteen counters,
# which lie over some 265 um, so that the compares' inputs arrive over long
# wires and the limit's clock comes from other leaves than the counters'.
# Synthesis sees none of that, and with the clock met it trades the
# compares' speed for area: layout E5 came out with a nine-stage ripple
# compare of 695 ps on the limit's paths (runs/eco_ue_limit.rst). These
# bounds make synthesis build the compares for speed, and leave the rest of
# the top as the clock and the uncertainty of the ECO's synthesis set it.
# They are bounds for synthesis only: sign-off times these paths with the
# top's constraints. The synthesis counts the clock uncertainty into a
# maximum delay too (250 ps with the ECO's aim), so a bound of 600 ps leaves
# the compares some 350 ps from clock to data pin, against 580 ps otherwise.
set limit_compare_ends [get_cells {u_ue_limit.hit_flags* u_ue_limit.hit_event* u_ue_limit.at_limit*}]
set_max_delay 600 -to $limit_compare_ends
