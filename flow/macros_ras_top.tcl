# ============================================================================
# macros_ras_top.tcl
# Partitions in one row at their floorplan positions
# ============================================================================

set x [expr {$edge_margin}]
set y [expr {$south_margin}]
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition $name"
  }
  set master [$inst getMaster]
  set width [to_um [$master getWidth]]
  if {abs([to_um [$master getHeight]] - $partition_height) > 0.001} {
    error "abstract of [$master getName] is [to_um [$master getHeight]] um high, the row wants $partition_height"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  set x [expr {$x + $width + $channel_width}]
}
