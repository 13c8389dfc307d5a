# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 2_power
source $flow_dir/scan_util.tcl

set db         [ord::get_db]
set enable_net [port_net $scan_enable_port]
array set scan_master $scan_swap_map
set swapped 0
set mux_flops {}
set left_out  {}

# The scan cells keep D, CLK and QN, so each flop is rebuilt in place with
# its nets and takes the shift enable; SI is joined when chains are stitched
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_master($master_name)]} {
    if {[string match DFF* $master_name]} {
      if {[matches_any [$inst getName] $scan_mux_pattern]} {
        lappend mux_flops $inst
      } else {
        lappend left_out $inst
      }
    }
    continue
  }
  set name  [$inst getName]
  set data  [iterm_net $inst D]
  set clock [iterm_net $inst CLK]
  set out   [iterm_net $inst QN]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master($master_name)] $name]
  foreach {pin net} [list D $data CLK $clock QN $out SE $enable_net] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Scan multiplexers
# ----------------------------------------------------------------------------
# A flop with an asynchronous clear has no scan twin, so it keeps its cell
# and takes a multiplexer in front of D, in the flop's threshold voltage. The
# multiplexer's scan input is left open for the stitch. Where D is tied high
# the multiplexer reduces to an OR of the scan input and the inverted enable.
proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

foreach flop $mux_flops {
  set name    [$flop getName]
  set flavor  [string range [[$flop getMaster] getName] [string first _ [[$flop getMaster] getName]] end]
  set data    [iterm_net $flop D]

  set inverter [odb::dbInst_create $block [$db findMaster $scan_enable_inverter$flavor] ${name}_scan_inverter]
  set enable_n [odb::dbNet_create $block ${name}_scan_enable_n]
  [$inverter findITerm A] connect $enable_net
  [$inverter findITerm Y] connect $enable_n

  set mux_out [odb::dbNet_create $block ${name}_scan_d]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $mux_out
  if {[tied_high $data]} {
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_tied_cell$flavor] ${name}_scan_mux]
    [$mux findITerm B] connect $enable_n
    drop_dead_net $data
  } else {
    set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell$flavor] ${name}_scan_mux]
    [$mux findITerm A1] connect $enable_net
    [$mux findITerm B1] connect $enable_n
    [$mux findITerm B2] connect $data
  }
  [$mux findITerm Y] connect $mux_out
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Clock gates that synthesis inferred come with their test enable tied low,
# and the registers behind them would not shift: they take the shift enable
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $clock_gate_test_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq $enable_net || ![tie_driven $net]} {
    continue
  }
  $iterm disconnect
  $iterm connect $enable_net
  drop_dead_net $net
  incr gates
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "Scan swap: $swapped flip-flops to scan cells"
puts "Scan swap: [llength $mux_flops] flip-flops without a scan twin take a scan multiplexer"
foreach flop $mux_flops {
  puts "Scan swap:   [$flop getName] ([[$flop getMaster] getName]), multiplexer [[[$block findInst [$flop getName]_scan_mux] getMaster] getName]"
}
puts "Scan swap: [llength $left_out] flip-flops left out, having no scan twin and no multiplexer"
foreach flop $left_out {
  puts "Scan swap:   [$flop getName] ([[$flop getMaster] getName])"
}
puts "Scan swap: $gates clock gates take the shift enable"
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$block findInst [$inst getName]_scan_mux] eq "NULL"} {
    incr plain
  }
}
puts "Scan swap: $plain plain flip-flops remain"

save_stage 3_scan
