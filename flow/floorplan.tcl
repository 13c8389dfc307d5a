# ============================================================================
# floorplan.tcl
# Outline, tracks, macros and pins of one level
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage netlist
read_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
source $flow_dir/outline.tcl
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $tracks_script

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------
source $flow_dir/floorplan_util.tcl
source $flow_dir/macros_$level.tcl
source $flow_dir/pins_$level.tcl

save_stage 1_floorplan
