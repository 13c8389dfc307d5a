# ============================================================================
# eco_netlist.tcl
# Functional ECO netlist update by the router's own command
# ============================================================================

# The routed database takes on the target netlist: cells and wires that
# still serve stay, new cells come near their connections, and the detailed
# wires of the nets that change are removed. Its messages (ECO-0020 to
# ECO-0023) say how many inputs got another signal and which cells came.
set ::eco_nets_changed [update_netlist $::eco_target_netlist]
set ::eco_netlist_done 1
