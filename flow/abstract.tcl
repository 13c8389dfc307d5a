# ============================================================================
# abstract.tcl
# Abstract and timing view of a placed partition
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 5_place
read_constraints
read_wire_values
estimate_parasitics -placement

# Supply pins stay on the M5 straps, and the other layers in use are closed
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
