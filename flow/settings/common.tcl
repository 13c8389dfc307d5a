# ============================================================================
# common.tcl
# Kit files and settings shared by every level
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir  $::env(PLATFORM_DIR)
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

# Slow corner only: placement is judged at SS
# The kit's release of each family is named, since one family holds a second,
# later fast-corner view that the platform's corner lists leave out
set vt_flavors    {RVT LVT SLVT}
set cell_families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
proc corner_libs {corner} {
  global lib_dir vt_flavors cell_families macro_masters
  set libs {}
  foreach vt $vt_flavors {
    foreach {family release} $cell_families {
      lappend libs $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Grid of the kit
# ----------------------------------------------------------------------------
set site_name     asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script     $platform_dir/setRC.tcl

# The kit's wire values stop at M7; M8 and M9 take the extraction rules'
# resistance so that drop analysis of the top grid can run
set thick_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Partition origins on a multiple of both the site and the M5 pitch in x,
# and of both the row and the M4 pitch in y, so that pins land on top tracks
set origin_step_x 0.432
set origin_step_y 2.160

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25.0

# Cells without a timing view stay out of the written netlist
set physical_cells [list $tap_master]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set thread_count       8
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC* DFFHQx4* DFFLQx4*}
set place_density      0.68
set clock_wire_layer   M5
set max_fanout         24
set port_buffer        BUFx4_ASAP7_75t_R
set setup_margin       10.0
# Flat timing reads hold inside a partition a few ps worse than alone
set hold_margin        8.0
# Hold is repaired at both corners once the tree is built, with the delay
# cells that the placement's list bars, which give about twice the delay of
# a buffer for the area
set repair_corners     {SS FF}
set hold_cells         {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_out_buffer     BUFx4_ASAP7_75t_R
set clock_gate_pattern  ICG*
set clock_gate_test_pin SE

# The reset synchronizers' flops have an asynchronous clear and no scan twin.
# They keep their cells and shift through a multiplexer in front of D, built
# in the flop's threshold voltage. Test mode holds their clear inactive.
set scan_mux_pattern       {*_reset_sync.*}
set scan_mux_cell          AO22x1
set scan_mux_tied_cell     OR2x2
set scan_enable_inverter   INVx1

# No chain ends on the first stage of a two-flop synchronizer
set sync_first_pattern     {*_sync.stage1*}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_iterations   64
# The repair on extracted wires closes hold to this margin at every corner
# that sign-off times
set eco_hold_margin    4.0
# Setup slack that the repair on extracted wires aims for
set eco_repair_margin  0.0
set eco_setup_margin   20.0
set rcx_rules          $platform_dir/rcx_patterns.rules
# Fillers of every threshold voltage, since each fills next to its own implant
set fill_cells         {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
