# ============================================================================
# picture.tcl
# Placed layout of one level as a PNG
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(DESIGN_NAME)
set out_dir  $::env(RESULTS_DIR)
source $flow_dir/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "5_place"}]
read_def $out_dir/$stage.def

# Supply straps hidden, so that cells, macros and pins show
save_image -width 4000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Blockages false} \
  [file normalize $out_dir/${level}_placed.png]
