# ============================================================================
# pins_ras_channel_group.tcl
# NoC north, scheduler south, spine and clock at north centre
# ============================================================================

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set slice_width [expr {($core_x1 - $core_x0) / $slice_count}]
set die_mid_x   [snap_near [expr {$die_width / 2.0}] 0.048]
set spine_low   [expr {$die_mid_x - $spine_pin_span / 2.0}]
set spine_high  [expr {$die_mid_x + $spine_pin_span / 2.0}]

# Clock at the tap of the top's tree
place_pin_at core_clk M5 [expr {$die_mid_x + 0.012}] [expr {$die_height - [lindex $pin_size_ver 1] / 2.0}] $pin_size_ver

# ----------------------------------------------------------------------------
# Pseudo-channel slices
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set low  [expr {$core_x0 + $slice * $slice_width + 0.5}]
  set high [expr {$core_x0 + ($slice + 1) * $slice_width - 0.5}]

  set north [list "noc_req_valid\[$slice\]" "noc_req_ready\[$slice\]" \
                  "noc_cpl_valid\[$slice\]" "noc_cpl_ready\[$slice\]" \
                  "scan_in\[$slice\]" "scan_out\[$slice\]"]
  lappend north {*}[bus_bits noc_req_data [expr {$slice * 80}] [expr {$slice * 80 + 79}]]
  lappend north {*}[bus_bits noc_cpl_data [expr {$slice * 32}] [expr {$slice * 32 + 31}]]

  set south [list "sch_cmd_valid\[$slice\]" "sch_cmd_ready\[$slice\]" \
                  "sch_sts_valid\[$slice\]" "sch_sts_ready\[$slice\]"]
  lappend south {*}[bus_bits sch_cmd_data [expr {$slice * 72}] [expr {$slice * 72 + 71}]]
  lappend south {*}[bus_bits sch_sts_data [expr {$slice * 24}] [expr {$slice * 24 + 23}]]

  # The two middle slices leave the centre of the north edge to the spine
  set north_low  $low
  set north_high $high
  if {$high > $spine_low && $low < $spine_low} {
    set north_high [expr {$spine_low - 0.5}]
  }
  if {$low < $spine_high && $high > $spine_high} {
    set north_low [expr {$spine_high + 0.5}]
  }
  pins_on_edge $north top $north_low $north_high
  pins_on_edge $south bottom $low $high
}

# ----------------------------------------------------------------------------
# Spine, reset and test controls
# ----------------------------------------------------------------------------
pins_on_edge [ports_matching {spine_* scan_en test_mode}] top $spine_low $spine_high

# Pins a row long, so that the top can reach each from several of its own
# tracks rather than crowding the one at the edge; longer pins come within
# spacing of the M5 straps' ends at the core edge
set_pin_length -hor_length [lindex $pin_size_hor 0] -ver_length [lindex $pin_size_ver 1]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
