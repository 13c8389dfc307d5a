# ============================================================================
# detail_place.tcl
# Design and timing repair, legal placement, reports
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
set start_ms [clock milliseconds]
open_stage 4_global_place
read_constraints
read_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Design repair and legalization
# ----------------------------------------------------------------------------
# The shift enable reaches every scan cell, so a fanout limit makes repair
# build a buffer tree for it
set_max_fanout $max_fanout [current_design]
# Every switching port gets its own buffer, as sign-off asks
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_place
write_verilog -remove_cells $physical_cells $out_dir/5_place.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_file $out_dir/place.rpt
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} \
  > $out_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2 0.0
set macro_um2 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set file [open $report_file w]
puts $file [format "%-22s %s" level $level]
puts $file [format "%-22s %d" instances [llength [$block getInsts]]]
puts $file [format "%-22s %.1f" core_um2 $core_um2]
puts $file [format "%-22s %.1f" cell_um2 $cell_um2]
puts $file [format "%-22s %.1f" macro_um2 $macro_um2]
puts $file [format "%-22s %.2f" utilization_pct [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $file [format "%-22s %.2f" free_utilization_pct [expr {100.0 * $cell_um2 / ($core_um2 - $macro_um2)}]]
puts $file [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $file [format "%-22s %.2f" slvt_pct [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
close $file

# Congestion estimate from a global route of the placed cells
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
set file [open $report_file a]
puts $file [format "%-22s %.1f" detail_place_wall_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
close $file
