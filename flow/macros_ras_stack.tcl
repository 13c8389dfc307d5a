# ============================================================================
# macros_ras_stack.tcl
# Stack macros along the retirement pipeline, pins inward
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1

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

# West column in MY with pins east, east column in R0 with pins west
proc put_in_column {inst side y} {
  global core_x0 core_x1
  lassign [macro_size $inst] width
  if {$side eq "west"} {
    put_macro $inst $core_x0 $y MY
  } else {
    put_macro $inst [expr {$core_x1 - $width}] $y R0
  }
}

set error_maps [stack_macros $error_map_pattern]
set free_masks [stack_macros $free_mask_pattern]
set remap      [lindex [stack_macros $remap_pattern] 0]
set event_log  [lindex [stack_macros $event_log_pattern] 0]

# ----------------------------------------------------------------------------
# Tiers
# ----------------------------------------------------------------------------
# Every macro is 42 um high, so three tiers fill the core from the north
# edge down. Stacked halos must meet without overlapping: where they
# overlap, a macro of one tier and a wider one of the next cut a short row
# between them, which gets no tap. The pitch is therefore the height with
# both halos, rounded up to the y step.
set macro_height [lindex [macro_size $remap] 1]
set tier_pitch   [expr {ceil(($macro_height + 2 * $macro_halo_y) / $origin_step_y - 1e-6) * $origin_step_y}]
set tier_y {}
for {set tier 0} {$tier < 3} {incr tier} {
  lappend tier_y [snap_down [expr {$core_y1 - $macro_height - $tier * $tier_pitch}] $origin_step_y]
}
if {[lindex $tier_y end] < $core_y0} {
  error "three macro tiers do not fit in the core height"
}

# ----------------------------------------------------------------------------
# Edge columns: error maps and event log
# ----------------------------------------------------------------------------
# Error maps 0 and 1 stand west, 2 and 3 east. The middle tier's east slot
# goes to the remap table, so error map 3 stands in the lowest tier,
# opposite the event log.
foreach inst $error_maps {
  set group [macro_index $inst]
  put_in_column $inst [expr {$group < 2 ? "west" : "east"}] [lindex $tier_y [lindex $error_map_tier $group]]
}
put_in_column $event_log west [lindex $tier_y 2]

# ----------------------------------------------------------------------------
# Middle tier: free masks and remap table
# ----------------------------------------------------------------------------
# The remap table takes the east slot. The free masks stand back to back,
# pins outward, centred between the pin edges of error map 1 and the remap
# table, so that each of the two channels faces two pin edges.
put_in_column $remap east [lindex $tier_y 1]

lassign [macro_size [lindex $free_masks 0]] mask_width
lassign [macro_size [lindex $error_maps 1]] map_width
lassign [macro_size $remap] remap_width
set west_edge [expr {$core_x0 + $map_width}]
set east_edge [expr {$core_x1 - $remap_width}]
set mask_x    [expr {$core_x0 + [snap_near [expr {($west_edge + $east_edge) / 2.0 - $mask_width - $core_x0}] $site_width]}]

# Rows shorter than the tap limit beside a macro get no taps, so a channel
# that narrow must not be built
foreach channel [list [expr {$mask_x - $west_edge}] [expr {$east_edge - $mask_x - 2 * $mask_width}]] {
  if {$channel - 2 * $macro_halo_x < $min_row_length} {
    error [format "middle tier channel %.3f um leaves rows under %.1f um, widen the die" $channel $min_row_length]
  }
}
put_macro [lindex $free_masks 0] $mask_x [lindex $tier_y 1] R0
put_macro [lindex $free_masks 1] [expr {$mask_x + $mask_width}] [lindex $tier_y 1] MY

# ----------------------------------------------------------------------------
# Hold-buffer room beside every pin edge
# ----------------------------------------------------------------------------
foreach inst [concat $error_maps $free_masks [list $remap $event_log]] {
  pin_side_keepout $inst [pin_side $inst] $pin_side_keepout
}
