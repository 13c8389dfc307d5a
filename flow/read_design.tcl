# ============================================================================
# read_design.tcl
# Opens one level from its netlist or a saved stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set level     $::env(DESIGN_NAME)
set out_dir   $::env(RESULTS_DIR)
source $flow_dir/settings/common.tcl
source $flow_dir/settings/$level.tcl
# A thread count on the command line wins over the settings' default
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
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
# One corner a session, so that a timing view holds that corner alone;
# repair stages load the slow and fast corners together for hold
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : [list $corner]}]
proc block_libs {corner} {
  set libs {}
  if {[info exists ::env(ADDITIONAL_LIBS)]} {
    foreach lib $::env(ADDITIONAL_LIBS) {
      lappend libs [regsub {_SS\.lib$} $lib "_$corner.lib"]
    }
  }
  return $libs
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach each_corner $corners {
    foreach lib [concat [corner_libs $each_corner] [block_libs $each_corner]] {
      read_liberty -corner $each_corner $lib
    }
  }
} else {
  foreach lib [concat [corner_libs $corner] [block_libs $corner]] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc open_stage {name} {
  global out_dir level
  if {$name eq "netlist"} {
    foreach netlist $::env(SYNTH_NETLIST_FILES) {
      read_verilog $netlist
    }
    link_design $level
  } else {
    read_db $out_dir/$name.odb
  }
}

proc save_stage {name} {
  global out_dir
  write_db  $out_dir/$name.odb
  write_def $out_dir/$name.def
}

# Constraints of the level, or a plain clock where none are written yet
proc read_constraints {} {
  global out_dir level
  set ::flow_scan_free 1
  if {[info exists ::env(SDC_FILE)] && [file exists $::env(SDC_FILE)]} {
    read_sdc $::env(SDC_FILE)
    return
  }
  set plain $out_dir/plain.sdc
  set file [open $plain w]
  puts $file "create_clock -name core_clk -period 833 \[get_ports core_clk\]"
  if {$level eq "ras_top"} {
    puts $file "create_clock -name apb_clk -period 10000 \[get_ports apb_clk\]"
    puts $file "set_clock_groups -asynchronous -group core_clk -group apb_clk"
  }
  close $file
  puts "No constraints for $level: timing against a plain 833 ps clock"
  read_sdc $plain
}

# Wire values of the kit, with the thick layers added
proc read_wire_values {} {
  global rc_script thick_layer_resistance clock_wire_layer
  source $rc_script
  foreach {layer resistance} $thick_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $clock_wire_layer
}

# Commands of the place-and-route tool beyond OpenROAD's stand in hook
# files that the tool's make include names; without them a stage runs plain
proc source_hooks {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "Hook $name"
    uplevel #0 [list source $hook]
  }
}
