# ============================================================================
# global_place.tcl
# First global placement, then scan chains by location
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 3_scan
read_constraints
read_wire_values
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

source $flow_dir/scan_stitch.tcl

save_stage 4_global_place
