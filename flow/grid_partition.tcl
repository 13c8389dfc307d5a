# ============================================================================
# grid_partition.tcl
# Partition grid on M1, M2 and M5, pins on the M5 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across the whole macro, reached by the
# core's M5 straps that run over them
define_pdn_grid -macro -name macros -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
