# ============================================================================
# power.tcl
# Tap cells and power grid of one level
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut by the macro halo here, so the halo is the keep-out that
# global placement sees
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "ras_top"} {
  source $flow_dir/grid_top.tcl
} else {
  source $flow_dir/grid_partition.tcl
}
pdngen

save_stage 2_power
