# ============================================================================
# htree_routing.tcl
# Keeps the H-tree's nets on M6 and M7, straight
# ============================================================================

# The router's own per-net layer range and length bound; OpenROAD has no such
# command, so a flow without this hook routes the H-tree on any layer under
# its rule. The bound, a tenth over the span of the net's pins, makes these
# nets route first and give way last, since detours in the crowded spine
# channel made the west taps 55 ps later than the east ones.
set htree_layers [expr {[info exists ::htree_layers] ? $::htree_layers : "M6-M7"}]
set htree_block  [ord::get_db_block]
set htree_dbu    [$htree_block getDbUnitsPerMicron]
set htree_count  0
foreach net [$htree_block getNets] {
  if {![string match htree_* [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $htree_dbu}]
  set_net_routing -layers $htree_layers -max_length [expr {1.1 * $span + 10.0}] [get_nets [$net getName]]
  incr htree_count
}
puts "H-tree nets on $htree_layers with a length bound: $htree_count"
