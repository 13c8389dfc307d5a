# ============================================================================
# pins_ras_top.tcl
# Block pins over the partition pins they feed
# ============================================================================

set die_mid_x [snap_near [expr {$die_width / 2.0}] 0.048]
set top_y     [expr {$die_height - [lindex $pin_size_ver 1] / 2.0}]
set bottom_y  [expr {[lindex $pin_size_ver 1] / 2.0}]

# Partition pin that a port's net reaches, if the port joins one directly
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# NoC north and scheduler south, each straight over its partition pin
# ----------------------------------------------------------------------------
set loose_north {}
set loose_south {}
foreach name [ports_matching {noc_* sch_*}] {
  set bterm [$block findBTerm $name]
  set north [string match noc_* $name]
  set iterm [partition_pin $bterm]
  if {$iterm eq "NULL"} {
    if {$north} { lappend loose_north $name } else { lappend loose_south $name }
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin_at $name M5 $x [expr {$north ? $top_y : $bottom_y}] $pin_size_ver
}
pins_on_edge $loose_north top 0 $die_width
pins_on_edge $loose_south bottom 0 $die_width

# ----------------------------------------------------------------------------
# Clocks, resets, APB and interrupt at the north centre, scan at the west end
# ----------------------------------------------------------------------------
place_pin_at core_clk M5 [expr {$die_mid_x + 0.012}] $top_y $pin_size_ver
pins_on_edge [ports_matching {apb_* core_rst_n ras_irq}] top \
  [expr {$die_mid_x - $centre_pin_span / 2.0}] [expr {$die_mid_x + $centre_pin_span / 2.0}]
pins_on_edge [ports_matching {scan_* test_mode}] left $south_margin [expr {$die_height - 1.0}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
