# ============================================================================
# eco_repair.tcl
# Repair of the ECO top on its extracted parasitics
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow read_design.tcl]
set start_ms [clock milliseconds]
read_db $out_dir/10_eco_route.odb
set ::clock_tree_built 1
read_constraints
read_wire_values
foreach each_corner $corners {
  read_spef -corner $each_corner $out_dir/10_eco_route.spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]

proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

proc drc_markers {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# ----------------------------------------------------------------------------
# Released cells stay as they are
# ----------------------------------------------------------------------------
# Only the ECO's own cells may be sized, and new buffers may be added; the
# released cells are neither sized, moved nor removed
set added {}
set file [open $out_dir/eco_added.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set added [lindex [split $line "\t"] 0] 1
  }
}
close $file

# They are also LOCKED for the whole repair: in layout E5 the repair's own
# legalization moved 222 of them by one site beside new buffers although
# they were dont-touch
set released {}
set released_status {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && ![is_fill $inst]} {
    lappend released $inst
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend released_status $inst
    }
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
# Slew and load limits first, with a margin, since the wires are routed
# again after the repair (layout E5 left two slews 3% over)
repair_design -slew_margin 10 -cap_margin 10
source_hooks eco_setup_repair
# Two calls: the second starts from the first's sizes and buffers, and on
# layout E6 it closed the limit event's end that the first had left 178 ps
# short (runs/eco_ue_limit.rst)
repair_timing -setup -setup_margin $eco_repair_margin -skip_pin_swap
repair_timing -setup -setup_margin $eco_repair_margin -skip_pin_swap
unset_dont_use $hold_cells
set ::hold_repair_options {}
source_hooks hold_repair
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$::hold_repair_options
set_dont_use $hold_cells

set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {([lsearch -exact $changed_insts $inst] < 0 || [$inst isDoNotTouch]) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $released_status {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again, as in the route stage, since the
# repair's buffers sit in the crowded spine; the clock tree keeps its wires
set touched {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && ![string match *clk* [$net getName]] && ![string match htree* [$net getName]]} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO repair: [llength $changed_insts] new or resized cells, $changed_nets nets with changed pins, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
source_hooks global_route_setup
global_route -allow_congestion -verbose

source_hooks detail_route_setup
lassign [split $routing_layers -] bottom_layer top_layer
# As in the route stage: another call with a new seed while markers are
# left, unless the count rose
set route_calls 0
set last_count -1
while {$route_calls < 4} {
  detailed_route -output_drc $out_dir/eco_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed [expr {$route_calls + 1}] -verbose 1
  incr route_calls
  set drc_count [drc_markers $out_dir/eco_repair_drc.rpt]
  puts "ECO repair: detailed route call $route_calls left $drc_count violations"
  if {$drc_count == 0 || ($last_count >= 0 && $drc_count > $last_count)} {
    break
  }
  set last_count $drc_count
}
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach inst $released {
  $inst setDoNotTouch 0
}

save_stage 11_eco_repair
file copy -force $out_dir/11_eco_repair.def $out_dir/final.def
write_verilog -remove_cells [concat $physical_cells $fill_cells] $out_dir/final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
foreach each_corner $corners {
  read_spef -corner $each_corner $out_dir/final.spef
}
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/eco_hold.rpt

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set file [open $out_dir/eco.rpt w]
puts $file [format "%-22s %s" level ras_top_ue_limit]
puts $file [format "%-22s %s" corners [join $corners ,]]
puts $file [format "%-22s %.1f" setup_before_ps $setup_before]
puts $file [format "%-22s %.1f" hold_before_ps $hold_before]
puts $file [format "%-22s %d" changed_cells [llength $changed_insts]]
puts $file [format "%-22s %d" changed_nets $changed_nets]
puts $file [format "%-22s %d" rerouted_nets [dict size $touched]]
puts $file [format "%-22s %d" route_calls $route_calls]
puts $file [format "%-22s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-22s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-22s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $file [format "%-22s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
puts $file [format "%-22s %d" drc_violations [drc_markers $out_dir/eco_repair_drc.rpt]]
puts $file [format "%-22s %d" unrouted_nets $unrouted]
puts $file [format "%-22s %.1f" eco_wall_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
close $file
