# ============================================================================
# htree_routing.tcl
# Keeps the H-tree's nets on M6 and M7
# ============================================================================

# The router's own per-net layer range; OpenROAD has no such command, so a
# flow without this hook routes the H-tree on any layer under its rule
set htree_layers [expr {[info exists ::htree_layers] ? $::htree_layers : "M6-M7"}]
set htree_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match htree_* [$net getName]]} {
    set_net_routing -layers $htree_layers [get_nets [$net getName]]
    incr htree_count
  }
}
puts "H-tree nets on $htree_layers: $htree_count"
