# ============================================================================
# macros_ras_channel_group.tcl
# Completion-order and payload macros, one column per channel
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set slice_width [expr {($core_x1 - $core_x0) / $slice_count}]
set core_mid_y  [expr {($core_y0 + $core_y1) / 2.0}]

foreach master [list $order_master $payload_master] {
  foreach inst [insts_of_master $master] {
    if {![regexp $slice_pattern [$inst getName] -> channel half]} {
      error "no channel and pseudo-channel index in [$inst getName]"
    }
    set slice [expr {2 * $channel + $half}]
    set macro_width  [to_um [[$inst getMaster] getWidth]]
    set macro_height [to_um [[$inst getMaster] getHeight]]

    # Column on the common edge of the channel's two slices
    set column_x [snap_near [expr {$core_x0 + (2 * $channel + 1) * $slice_width}] $origin_step_x]
    if {$slice % 2 == 0} {
      set x [expr {$column_x - $macro_width}]
      set orient R0
    } else {
      set x $column_x
      set orient MY
    }

    # Completion order near the north edge, payload in the middle
    if {$master eq $order_master} {
      set y [expr {$core_y1 - $order_top_gap - $macro_height}]
    } else {
      set y [expr {$core_mid_y - $macro_height / 2.0}]
    }
    set y [snap_down $y $origin_step_y]

    put_macro $inst $x $y $orient
    pin_side_keepout $inst [pin_side $inst] $pin_side_keepout
  }
}
