# ============================================================================
# flat_timing.tcl
# Flat timing of the block across both levels
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/common.tcl
set start_ms [clock milliseconds]

set top       $::env(DESIGN_NAME)
set out_dir   $::env(FLAT_OUT)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode      [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set spefs     [expr {[info exists ::env(FLAT_SPEFS)] ? $::env(FLAT_SPEFS) : ""}]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# Liberty alone: one corner a session, kit cells and macros
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Partition instances and their modules, from the netlist's hierarchy
set block [ord::get_db_block]
set partitions {}
foreach child [$block getModInsts] {
  dict set partitions [$child getName] [[$child getMaster] getName]
}
puts "Partitions: $partitions"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# FLAT_SPEFS pairs a module with its SPEF. A partition module may come back
# renamed per instance (ras_channel_group_u_group1), so it is matched by prefix.
proc read_parasitics {spefs} {
  global top partitions
  set covered {}
  foreach {module spef} $spefs {
    if {$module eq $top} {
      read_spef $spef
      dict set covered $top 1
      continue
    }
    dict for {instance master} $partitions {
      if {$master eq $module || [string match ${module}_* $master]} {
        read_spef -path $instance $spef
        dict set covered $instance 1
      }
    }
  }

  # Parasitics for some levels only would mix extracted and bare wires
  if {[dict size $covered]} {
    foreach level [concat $top [dict keys $partitions]] {
      if {![dict exists $covered $level]} {
        error "flat_timing: no SPEF for $level"
      }
    }
  }
  return [dict size $covered]
}

set spef_count [read_parasitics $spefs]
set parasitics [expr {$spef_count ? "spef" : "none"}]
puts "Parasitics: $spef_count parts annotated"

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The parasitics are read once more, because the constraints' port loads,
# set after the first reading, are timed wrongly until they are read again
read_parasitics $spefs

# ----------------------------------------------------------------------------
# Whole-block paths
# ----------------------------------------------------------------------------
set path_format {-format full_clock_expanded -fields {slew cap fanout} -digits 1}

report_checks -path_delay max -group_path_count 20 -sort_by_slack {*}$path_format > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack {*}$path_format > $out_dir/hold.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# ----------------------------------------------------------------------------
# Spine paths
# ----------------------------------------------------------------------------
# Registers by level: a partition's own, and the top's (names without a
# partition prefix)
set level_registers {}
set register_names  {}
foreach register [all_registers -cells] {
  set name  [get_full_name $register]
  set level [lindex [split $name /] 0]
  if {![dict exists $partitions $level]} {
    set level $top
  }
  dict lappend level_registers $level $register
  dict set register_names $name 1
}

proc other_registers {level} {
  global level_registers
  set others {}
  dict for {name registers} $level_registers {
    if {$name ne $level} {
      lappend others {*}$registers
    }
  }
  return $others
}

proc worst_slack_between {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure {value} {
  return [expr {$value eq "" ? "none" : [format %.2f $value]}]
}

proc spine_report {path level from to delay} {
  global path_format
  set slack [worst_slack_between $from $to $delay]
  set file [open $path a]
  puts $file "Spine paths from $level to the other levels, worst slack [figure $slack] ps"
  close $file
  if {$slack ne ""} {
    report_checks -from $from -to $to -path_delay $delay -group_path_count 1 {*}$path_format >> $path
  }
  return $slack
}

set spine_setup ""
set spine_hold  ""
file delete $out_dir/spine_setup.rpt $out_dir/spine_hold.rpt
foreach level [dict keys $level_registers] {
  set from  [dict get $level_registers $level]
  set to    [other_registers $level]
  set slack [spine_report $out_dir/spine_setup.rpt $level $from $to max]
  if {$slack ne "" && ($spine_setup eq "" || $slack < $spine_setup)} {
    set spine_setup $slack
  }
  set slack [spine_report $out_dir/spine_hold.rpt $level $from $to min]
  if {$slack ne "" && ($spine_hold eq "" || $slack < $spine_hold)} {
    set spine_hold $slack
  }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
set clock_name core_clk

proc kind_of {cell} {
  global macro_masters clock_gate_pattern
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    return macro
  }
  if {[string match $clock_gate_pattern $master]} {
    return gate
  }
  return flop
}

proc level_of {name} {
  global partitions top
  set level [lindex [split $name /] 0]
  return [expr {[dict exists $partitions $level] ? $level : $top}]
}

proc arrival_row {file name kind level pins} {
  set late  {}
  set early {}
  foreach pin $pins {
    lappend late  [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts $file [format "%-80s %-5s %-18s %10.2f %10.2f" $name $kind $level \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

set table [open $out_dir/clock_arrival.txt w]
puts $table [format "%-80s %-5s %-18s %10s %10s" pin kind level rise_max rise_min]

# Taps: the first pins inside each partition on the top's clock network,
# found by walking the top's own clock buffers from the clock port. The flat
# netlist has no pin at a partition's edge, so a tap's arrival is read at the
# partition's first clock cell.
set tap_loads {}
set visited {}
set nets [get_nets -of_objects [get_ports $clock_name]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} {
    continue
  }
  dict set visited $net_name 1
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell  [get_cells -of_objects $pin]
    set level [level_of [get_full_name $cell]]
    if {$level ne $top} {
      dict lappend tap_loads $level $pin
      continue
    }
    if {[dict exists $register_names [get_full_name $cell]] || [kind_of $cell] in {macro gate}} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        lappend nets {*}[get_nets -of_objects $output]
      }
    }
  }
}
dict for {instance master} $partitions {
  if {![dict exists $tap_loads $instance]} {
    error "flat_timing: no $clock_name tap found for $instance"
  }
  arrival_row $table $instance/$clock_name tap $instance [dict get $tap_loads $instance]
}

set pin_count 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  arrival_row $table $name [kind_of $cell] [level_of $name] [list $pin]
  incr pin_count
}
close $table

set file [open $out_dir/tap_loads.txt w]
dict for {instance pins} $tap_loads {
  puts $file [format "%-10s %6d %s" $instance [llength $pins] [get_full_name [lindex $pins 0]]]
}
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set file [open $out_dir/summary.txt w]
puts $file [format "%-22s %s" design $top]
puts $file [format "%-22s %s" corner $corner]
puts $file [format "%-22s %s" mode $mode]
puts $file [format "%-22s %s" parasitics $parasitics]
puts $file [format "%-22s %d" spef_parts $spef_count]
puts $file [format "%-22s %d" instances [llength [$block getInsts]]]
puts $file [format "%-22s %d" clock_pins $pin_count]
puts $file [format "%-22s %s" setup_wns_ps [figure $setup_wns]]
puts $file [format "%-22s %s" setup_tns_ps [figure $setup_tns]]
puts $file [format "%-22s %s" hold_wns_ps [figure $hold_wns]]
puts $file [format "%-22s %s" hold_tns_ps [figure $hold_tns]]
puts $file [format "%-22s %s" spine_setup_wns_ps [figure $spine_setup]]
puts $file [format "%-22s %s" spine_hold_wns_ps [figure $spine_hold]]
puts $file [format "%-22s %.1f" wall_s [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
close $file
puts "Flat timing written to $out_dir"
