# ============================================================================
# eco_route.tcl
# Functional ECO on the released top's routed database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow read_design.tcl]
set start_ms [clock milliseconds]
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
read_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Nets routed again: those whose pins changed, or every signal net, with the
# clock tree's wires kept (see the ECO record)
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
if {$eco_reroute ni {changed all}} {
  error "eco_route: ECO_REROUTE must be changed or all, not $eco_reroute"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [expr {$value / $::dbu}]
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

proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}

# Clock arrival at each leaf buffer's output at SS, from the released
# parasitics, for the choice of a leaf for each new clock sink
read_spef -corner SS $::env(ECO_START_SPEF)
set leaf_arrival {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_\S+$} [$inst getName]]} {
    set pin [get_pins [$inst getName]/Y]
    dict set leaf_arrival [[[$inst findITerm Y] getNet] getName] [get_property $pin arrival_max_rise]
  }
}

# Released cells, with their places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
if {$eco_reroute eq "changed"} {
  global_route -start_incremental
}
set ::eco_target_netlist $::env(ECO_NETLIST)
source_hooks eco_netlist
if {![info exists ::eco_netlist_done]} {
  error "eco_route: the netlist update needs the place-and-route tool's hook"
}

# The update may give a new gate the name of a released one that it took
# out; such a gate counts as new, and the released one as removed
set new_insts {}
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend new_insts $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
    lappend renamed $name
    dict unset start $name
  }
}
set removed {}
foreach name $renamed {
  lappend removed [list $name reused]
}
# A new gate that took a released name gets a name of its own, so that the
# released name stands for the removed cell alone and the new gate is
# counted and repaired as new
foreach name $renamed {
  set inst [$block findInst $name]
  $inst rename "${name}eco"
}
dict for {name state} $start {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $state 0]]
  }
}
set resized {}
puts "ECO netlist: [llength $new_insts] cells added, [llength $removed] removed, [llength $renamed] names taken over by new gates (renamed)"

# The update connects new logic to the net of an input port, ahead of the
# port's released input buffer. Such loads go behind the buffer, as the
# released logic is: the same signal, with the port's drive and load limits
# kept
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set port_loads_moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $new_names [$inst getName]]} {
      lappend new_loads $iterm
    } elseif {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 1 && [llength $new_loads] > 0} {
    set buffered [[[lindex $buffers 0] findITerm Y] getNet]
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $buffered
      incr port_loads_moved
    }
    puts "ECO: [llength $new_loads] new loads of port [$bterm getName] moved behind [[lindex $buffers 0] getName]"
  }
}

# ----------------------------------------------------------------------------
# Placement beside the error counters
# ----------------------------------------------------------------------------
# The new cells go beside the cells they connect to: the error counters,
# most of them in the spine channel and some in the channels between the
# partitions. Each new cell moves to the mean place of its neighbours, with
# the released cells fixed, a few rounds over so that cells fed only by new
# cells follow; then it is held to the top's own rows.
set counter_xs {}
foreach inst [$block getInsts] {
  if {[string match u_error_counters.* [$inst getName]]} {
    lappend counter_xs [microns [lindex [$inst getLocation] 0]]
  }
}
set counter_xs [lsort -real $counter_xs]
set region_margin 10.0
set eco_padding 1
set region_x0 [expr {[lindex $counter_xs 0] - $region_margin}]
set region_x1 [expr {[lindex $counter_xs end] + $region_margin}]
set spine_y0 0.0
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
  }
}
set spine_y1 [microns [[$block getCoreArea] yMax]]
puts [format "ECO region: x %.2f to %.2f, spine y %.2f to %.2f" $region_x0 $region_x1 $spine_y0 $spine_y1]

# Nets of many loads, such as the limit's bits, which reach every channel,
# would draw each compare to the middle of the counters; a cell is placed by
# its small nets, and by the larger ones only where it has no small net
proc neighbour_mean {inst {fanout_limit 8}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
        continue
      }
      lassign [dict get $::place_of [$other_inst getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    if {$fanout_limit < 40} {
      return [neighbour_mean $inst 40]
    }
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set ::place_of {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set ::place_of [$inst getName] [list [microns $x] [microns $y]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set mean [neighbour_mean $inst]
    if {$mean ne {}} {
      dict set ::place_of [$inst getName] $mean
    }
  }
}

# A place over a partition goes to the nearest of the spine and the
# channels beside that partition. The spine over the stack carries the
# traffic of every group to the stack, and the route closed there only
# without new cells (runs/eco_ue_limit.rst), so new cells keep to the spine
# on either side of it.
set stack_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ras_stack"} {
    set box [$inst getBBox]
    set stack_box [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set keep_out_margin 6.0
proc top_rows_place {x y} {
  foreach box $::blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set choices [list [list $x [expr {$::spine_y0 + 1.0}] [expr {$by1 - $y}]] \
                        [list [expr {$bx0 - 2.0}] $y [expr {$x - $bx0}]] \
                        [list [expr {$bx1 + 2.0}] $y [expr {$bx1 - $x}]]]
      lassign [lindex [lsort -real -index 2 $choices] 0] x y
    }
  }
  lassign $::stack_box sx0 sx1
  set sx0 [expr {$sx0 - $::keep_out_margin}]
  set sx1 [expr {$sx1 + $::keep_out_margin}]
  if {$y >= $::spine_y0 - 1.0 && $x > $sx0 && $x < $sx1} {
    set x [expr {$x - $sx0 < $sx1 - $x ? $sx0 : $sx1}]
  }
  return [list $x $y]
}

set new_area 0.0
foreach inst $new_insts {
  set master [$inst getMaster]
  set new_area [expr {$new_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  lassign [top_rows_place {*}[dict get $::place_of [$inst getName]]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Fill is taken out, of the region or of the whole top as the nets to route
# again, and put back once the new cells sit and the wires are in
set fill_removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {$eco_reroute eq "all" || ([microns [$box xMax]] > $region_x0 && [microns [$box xMin]] < $region_x1)} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

# The update may give a released cell that it rewires a place of its own;
# such a cell is placed again with the new ones, and counts as moved
set replaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    lappend replaced $inst
  }
}
puts "ECO: [llength $replaced] released cells placed again by the update"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $replaced $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Room beside each new cell keeps their pins apart in a crowded channel
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left $eco_padding -right $eco_padding
detailed_placement
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 0 -right 0
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}

# Each new sink of a clock goes to a leaf buffer of its clock near by, so
# that no new clock wire runs far from the tree. Among the leaves within
# leaf_reach_um of the sink, the limit register (the start of the compares,
# or a clock gate ahead of it) takes the earliest and the registers that the
# compares end at take the latest; every other new sink takes the nearest.
# The released leaves' outputs lie between 368 and 440 ps at SS. The two
# earliest (368 and 372 ps) clock only clock gates, and a register there
# took the core-domain skew to 122.6 ps at SS (layout E7, limit 120), so an
# early sink takes no leaf before early_leaf_floor_ps; the clock gates'
# other leaves, at 402 to 410 ps, keep it near 90 ps.
set leaf_reach_um 30.0
set early_leaf_floor_ps 400.0
proc eco_sink_role {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_ue_limit\.(hit_flags|hit_event|at_limit)} $name]} {
    return late
  }
  if {[regexp {^u_ue_limit\.limit\[} $name]} {
    return early
  }
  # A clock gate whose gated clock reaches the limit register
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    foreach iterm [[$gated getNet] getITerms] {
      if {[regexp {^u_ue_limit\.limit\[} [string map {\\ ""} [[$iterm getInst] getName]]]} {
        return early
      }
    }
  }
  return near
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(\S+)$} [$inst getName] -> clock]} {
    lassign [$inst getLocation] x y
    dict lappend leaves $clock [list $x $y [[$inst findITerm Y] getNet]]
  }
}
set sinks_moved 0
foreach inst $new_insts {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {![regexp {^clknet_leaf_\d+_(\S+)$} [[$iterm getNet] getName] -> clock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set role [eco_sink_role $inst]
  if {$role ne "near"} {
    set best_arrival [dict get $leaf_arrival [$best getName]]
    if {$role eq "early" && $best_arrival < $early_leaf_floor_ps} {
      set best_arrival 1e9
    }
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf lx ly net
      if {(abs($lx - $x) + abs($ly - $y)) / $dbu > $leaf_reach_um} {
        continue
      }
      set arrival [dict get $leaf_arrival [$net getName]]
      if {$role eq "early" && $arrival < $early_leaf_floor_ps} {
        continue
      }
      if {($role eq "early" && $arrival < $best_arrival) || ($role eq "late" && $arrival > $best_arrival)} {
        set best $net
        set best_arrival $arrival
      }
    }
    puts [format "ECO: %s sink %s on %s (%.1f ps)" $role [$inst getName] [$best getName] $best_arrival]
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr sinks_moved
  }
}
puts "ECO: $sinks_moved new clock sinks moved to their nearest leaf"

# Share of the spine channel over the region that the new cells take
set outside 0
foreach inst $new_insts {
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $spine_y0} {
    incr outside
  }
}
set region_area [expr {($region_x1 - $region_x0) * ($spine_y1 - $spine_y0)}]
set spine_area [expr {([microns [[$block getCoreArea] xMax]] - [microns [[$block getCoreArea] xMin]]) * ($spine_y1 - $spine_y0)}]

# ----------------------------------------------------------------------------
# Routes of the nets whose pins changed
# ----------------------------------------------------------------------------
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    dict set touched [$net getName] $net
  }
}
set changed_nets [dict size $touched]

# The spine over the counters had no routing room left for the new nets
# beside the released wires, so the fallback routes every signal net again;
# the clock nets keep their wires unless their sinks changed
if {$eco_reroute eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
        && ![string match *clk* [$net getName]] && ![string match htree* [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed_nets nets with changed pins, [dict size $touched] nets routed again"
if {$eco_reroute eq "changed"} {
  global_route -end_incremental -allow_congestion
} else {
  source_hooks global_route_setup
  global_route -allow_congestion -congestion_report_file $out_dir/eco_route_congestion.rpt -verbose
}

source_hooks detail_route_setup
lassign [split $routing_layers -] bottom_layer top_layer
# A call that stops with violations left is followed by another with a new
# seed, which goes on from its wires, unless the count rose (layout E8 left
# one marker on a kept clock trunk after two calls, and none after a third)
set route_calls 0
set last_count -1
while {$route_calls < 4} {
  detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed [expr {$route_calls + 1}] -verbose 1
  incr route_calls
  set drc_count [drc_markers $out_dir/eco_route_drc.rpt]
  puts "ECO: detailed route call $route_calls left $drc_count violations"
  if {$drc_count == 0 || ($last_count >= 0 && $drc_count > $last_count)} {
    break
  }
  set last_count $drc_count
}

set fill_before [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[is_fill $inst] ? "f" : "c"}}] f]]
filler_placement $fill_cells
set fill_after [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[is_fill $inst] ? "f" : "c"}}] f]]
check_placement -verbose
global_connect
save_stage 10_eco_route

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/10_eco_route.spef
foreach each_corner $corners {
  read_spef -corner $each_corner $out_dir/10_eco_route.spef
}
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/eco_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {fanout cap slew} > $out_dir/eco_route_hold.rpt

set drc_count [drc_markers $out_dir/eco_route_drc.rpt]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set file [open $out_dir/eco_added.txt w]
puts $file "# Cells that the ECO added to the released top: name and cell"
foreach inst $new_insts {
  puts $file "[$inst getName]\t[[$inst getMaster] getName]"
}
close $file

set file [open $out_dir/eco_removed.txt w]
puts $file "# Released cells that the netlist update took out: name and cell"
foreach item $removed {
  puts $file [join $item "\t"]
}
close $file

set file [open $out_dir/eco_route.rpt w]
puts $file [format "%-24s %s" corners [join $corners ,]]
puts $file [format "%-24s %d" cells_added [llength $new_insts]]
puts $file [format "%-24s %d" cells_removed [llength $removed]]
puts $file [format "%-24s %d" names_reused [llength $renamed]]
puts $file [format "%-24s %d" port_loads_moved $port_loads_moved]
puts $file [format "%-24s %d" start_cells_moved [llength $moved]]
puts $file [format "%-24s %.2f" added_area_um2 $new_area]
puts $file [format "%-24s %.2f %.2f" region_x_um $region_x0 $region_x1]
puts $file [format "%-24s %.2f %.2f" spine_y_um $spine_y0 $spine_y1]
puts $file [format "%-24s %.2f" region_share_pct [expr {100.0 * $new_area / $region_area}]]
puts $file [format "%-24s %.2f" spine_share_pct [expr {100.0 * $new_area / $spine_area}]]
puts $file [format "%-24s %d" cells_in_side_channels $outside]
puts $file [format "%-24s %d" fill_removed $fill_removed]
puts $file [format "%-24s %d" fill_added [expr {$fill_after - $fill_before}]]
puts $file [format "%-24s %d" nets_changed $changed_nets]
puts $file [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $file [format "%-24s %s" reroute $eco_reroute]
puts $file [format "%-24s %d" route_calls $route_calls]
puts $file [format "%-24s %.1f" setup_wns_ps [sta::worst_slack -max]]
puts $file [format "%-24s %.1f" setup_tns_ps [sta::total_negative_slack -max]]
puts $file [format "%-24s %.1f" hold_wns_ps [sta::worst_slack -min]]
puts $file [format "%-24s %.1f" hold_tns_ps [sta::total_negative_slack -min]]
puts $file [format "%-24s %d" drc_violations $drc_count]
puts $file [format "%-24s %d" unrouted_nets $unrouted]
puts $file [format "%-24s %.1f" wall_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
close $file
