# ============================================================================
# macros_ras_stack.tcl
# Stack macros along the retirement pipeline, pins inward
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_mid_x [snap_near [expr {($core_x0 + $core_x1) / 2.0}] $origin_step_x]

proc stack_macros {pattern} {
  global block macro_masters
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc macro_index {inst} {
  global index_pattern
  if {![regexp $index_pattern [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}

proc macro_size {inst} {
  return [list [to_um [[$inst getMaster] getWidth]] [to_um [[$inst getMaster] getHeight]]]
}

# ----------------------------------------------------------------------------
# Error maps: groups 0 and 1 on the west edge, 2 and 3 on the east edge
# ----------------------------------------------------------------------------
foreach inst [stack_macros $error_map_pattern] {
  set group [macro_index $inst]
  lassign [macro_size $inst] width height
  set tier [expr {$group % 2}]
  set y [snap_down [expr {$core_y1 - ($tier + 1) * $height - $tier * $middle_gap}] $origin_step_y]
  if {$group < 2} {
    put_macro $inst $core_x0 $y MY
  } else {
    put_macro $inst [expr {$core_x1 - $width}] $y R0
  }
  pin_side_keepout $inst [pin_side $inst] $pin_side_keepout
}

# ----------------------------------------------------------------------------
# Middle: free masks and remap table under the intake, event log below
# ----------------------------------------------------------------------------
# The free masks stand back to back on the middle line, pins outward. The
# remap table, read in the same cycle, stands west of them with its pins
# east, so that both pin edges face one channel of pipeline logic.
set free_masks [stack_macros $free_mask_pattern]
set west_mask  [lindex $free_masks 0]
set east_mask  [lindex $free_masks 1]
lassign [macro_size $west_mask] mask_width mask_height
set top_tier [snap_down [expr {$core_y1 - $intake_band - $mask_height}] $origin_step_y]
put_macro $west_mask [expr {$core_mid_x - $mask_width}] $top_tier R0
put_macro $east_mask $core_mid_x $top_tier MY

set remap [lindex [stack_macros $remap_pattern] 0]
lassign [macro_size $remap] remap_width remap_height
set remap_x [snap_down [expr {$core_mid_x - $mask_width - $pipeline_channel - $remap_width}] $origin_step_x]
put_macro $remap $remap_x $top_tier MY

# The event log is written last in the pipeline and stands below, pins west
set event_log [lindex [stack_macros $event_log_pattern] 0]
lassign [macro_size $event_log] log_width log_height
set log_y [snap_down [expr {$top_tier - 4 * $middle_gap - $log_height}] $origin_step_y]
put_macro $event_log [expr {$core_mid_x - $log_width / 2.0}] $log_y R0

foreach inst [list $west_mask $east_mask $remap $event_log] {
  pin_side_keepout $inst [pin_side $inst] $pin_side_keepout
}
