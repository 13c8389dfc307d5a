# ============================================================================
# abstract.tcl
# Abstract and timing view of a routed partition
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 9_eco
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_constraints
read_spef $out_dir/final.spef

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Supply pins stay on the M5 straps, and the other layers in use are closed
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
