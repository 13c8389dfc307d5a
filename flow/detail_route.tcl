# ============================================================================
# detail_route.tcl
# Detailed route, antenna check, fill and final views
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
set start_ms [clock milliseconds]
open_stage 7_groute
set ::clock_tree_built 1
read_constraints
read_wire_values
set_routing_layers -signal $routing_layers
read_guides $out_dir/7_groute.guide
source_hooks detail_route_setup

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF holds no antenna rules, so the check is run for
# its report and repairs nothing
check_antennas -report_file $out_dir/route_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 8_route
write_verilog -remove_cells [concat $physical_cells $fill_cells] $out_dir/8_route.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/8_route.spef
read_spef $out_dir/8_route.spef

report_clock_latency > $out_dir/route_latency.rpt
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} \
  > $out_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} \
  > $out_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/route_electrical.rpt
report_wire_length -summary -detailed_route > $out_dir/route_wire.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set drc_count 0
if {[file exists $out_dir/route_drc.rpt]} {
  set file [open $out_dir/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr drc_count
    }
  }
  close $file
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2  0.0
set macro_um2 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact [concat $physical_cells $fill_cells] [$master getName]] >= 0} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cell_count
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set file [open $out_dir/route.rpt w]
puts $file [format "%-22s %s" level $level]
puts $file [format "%-22s %d" cells $cell_count]
puts $file [format "%-22s %.1f" cell_um2 $cell_um2]
puts $file [format "%-22s %.1f" macro_um2 $macro_um2]
puts $file [format "%-22s %.1f" core_um2 $core_um2]
puts $file [format "%-22s %.1f" utilization_pct [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $file [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $file [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
puts $file [format "%-22s %d" drc_violations $drc_count]
puts $file [format "%-22s %d" unrouted_nets $unrouted]
puts $file [format "%-22s %.1f" route_wall_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
close $file
