# ============================================================================
# outline.tcl
# Die size of a level from its netlist or its partitions
# ============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

if {$level eq "ras_top"} {

  # Partitions and channels west to east, spine channel above them
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {2 * $edge_margin + ([llength $partition_order] - 1) * $channel_width}]
  foreach name $partition_order {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set die_width [expr {$die_width + double([$master getWidth]) / $dbu}]
  }
  set die_height [expr {$south_margin + $partition_height + $spine_height}]

} else {

  # Core at the target utilization of the routed design: cells after scan
  # swap and layout growth, plus macros, over the common core height
  array set scan_master $scan_swap_map
  set cell_um2  0.0
  set scan_um2  0.0
  set macro_um2 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + [master_area $master]}]
      continue
    }
    set cell_um2 [expr {$cell_um2 + [master_area $master]}]
    if {[info exists scan_master([$master getName])]} {
      set scan_um2 [expr {$scan_um2 + [master_area [[ord::get_db] findMaster $scan_master([$master getName])]] \
                                    - [master_area $master]}]
    }
  }
  set core_height [expr {$die_height - 2 * $core_margin}]
  set core_um2    [expr {(($cell_um2 + $scan_um2) * $layout_growth + $macro_um2) / $target_utilization}]
  set die_width   [round_up [expr {max($core_um2 / $core_height + 2 * $core_margin, $min_die_width)}] $origin_step_x]
  puts [format "Outline: cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%: die %.3f x %.3f um" \
    $cell_um2 $scan_um2 $macro_um2 $core_um2 [expr {100 * $target_utilization}] $die_width $die_height]
}
