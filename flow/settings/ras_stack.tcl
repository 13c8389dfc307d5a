# ============================================================================
# ras_stack.tcl
# Floorplan and placement settings of the stack partition
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Common partition height, chosen so that the block stays a strip of about
# 6.5 to 1 at the synthesized size; it is derived again when the queue depth
# changes the group's area
set die_height         136.080
set min_die_width      129.168
set target_utilization 0.62
set layout_growth      1.20
set core_margin        0.540
set routing_layers     M2-M5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Error maps stand in edge columns by group, pins inward; the free masks and
# remap table sit in the middle under the intake logic, the event log below
set error_map_pattern   {*error_map*}
set event_log_pattern   {*event_log*}
set free_mask_pattern   {*free_mask*}
set remap_pattern       {*remap*}
set index_pattern       {[^0-9]([0-9]+)[^0-9]*$}
set intake_band         17.280
set middle_gap          2.160
set pipeline_channel    15.120
set macro_halo_x        1.080
set macro_halo_y        1.080
set pin_side_keepout    3.240

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set strap_width      0.120
set strap_pitch      4.320
set strap_offset     1.080

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_size_ver     {0.024 0.500}
set pin_size_hor     {0.500 0.024}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_shape columns
set scan_chain_plan  {core_clk 0 4}
