# ============================================================================
# pins_ras_stack.tcl
# Spine ports on the north edge, each group's events toward it
# ============================================================================

set die_mid_x [snap_near [expr {$die_width / 2.0}] 0.048]
set third     [expr {$die_width / 3.0}]

place_pin_at core_clk M5 [expr {$die_mid_x + 0.012}] [expr {$die_height - [lindex $pin_size_ver 1] / 2.0}] $pin_size_ver

# ----------------------------------------------------------------------------
# Events, credits and scan of groups 0 and 1 west, 2 and 3 east
# ----------------------------------------------------------------------------
foreach {side groups low high} [list west {0 1} 1.0 [expr {$third - 0.5}] \
                                     east {2 3} [expr {2 * $third + 0.5}] [expr {$die_width - 1.0}]] {
  set names {}
  foreach group $groups {
    lappend names "spine_evt_valid\[$group\]" "spine_evt_credit\[$group\]" \
                  "scan_in\[$group\]" "scan_out\[$group\]"
    lappend names {*}[bus_bits spine_evt_data [expr {$group * 44}] [expr {$group * 44 + 43}]]
  }
  pins_on_edge $names top $low $high
}

# ----------------------------------------------------------------------------
# Broadcast, register port and controls in the middle
# ----------------------------------------------------------------------------
pins_on_edge [ports_matching {spine_bcast_* spine_reg_* spine_init_done spine_log_ptr* spine_reset scan_en test_mode}] \
  top [expr {$third + 0.5}] [expr {2 * $third - 0.5}]

# Pins a row long, so that the top can reach each from several of its own
# tracks rather than crowding the one at the edge; longer pins come within
# spacing of the M5 straps' ends at the core edge
set_pin_length -hor_length [lindex $pin_size_hor 0] -ver_length [lindex $pin_size_ver 1]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
