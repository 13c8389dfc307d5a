# ============================================================================
# ras_top.tcl
# Floorplan and placement settings of the block top
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# One row of partitions west to east, plain channels between them, the
# spine channel along the north edge for the top's own logic and the H-tree,
# and a row strip along the south edge for the scheduler ports' buffers.
# The strips' heights follow from what they hold and from the aspect ratio
# of the specification's floorplan section, with origins on the y step.
# With 2.16 um in the south the rows there were cut away with the
# partitions' halo, and the buffers went to the channels, up to 120 ps away
# from their ports.
set partition_order  {u_group0 u_group1 u_stack u_group2 u_group3}
set partition_height 136.080
set channel_width    8.208
set edge_margin      4.320
set south_margin     4.320
set spine_height     10.800
set core_margin      0.540
set routing_layers   M2-M7


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's cells fill about a sixth of its rows. At the common density the
# placer packed the error counters and core registers above the channel
# beside the stack, where they took three quarters of the spine's M6 tracks
# (trial layout T20b); a lower target spreads them along the spine.
set place_density    0.40

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_halo_x     1.080
set macro_halo_y     1.080

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set strap_width      0.120
set strap_pitch      4.320
set strap_offset     1.080
set m6_width         0.288
set m6_pitch         5.400
set m6_offset        2.700
set m7_width         0.544
set m7_pitch         10.800
set m7_offset        5.400
set m8_width         1.600
set m8_pitch         10.800
set m8_offset        2.160
set m9_width         1.600
set m9_pitch         50.000
set m9_offset        12.500

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set centre_pin_span  60.000
set pin_size_ver     {0.024 0.500}
set pin_size_hor     {0.500 0.024}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_shape rows
set scan_chain_plan  {core_clk 36 3 apb_clk 39 1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The register branch follows the channel group's mean insertion, and is set
# again on the routed wires in the repair stage
set insertion_reference     ras_channel_group
set register_branch_balance 1
set tap_balance             1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The spine paths cross up to 250 um of the thin spine channel on chains of
# small buffers, which the repair left 0.2 ps short with no margin (run R13)
set eco_repair_margin  5.0
