# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] read_design.tcl]
open_stage 2_power
source $flow_dir/scan_util.tcl

set enable_net [port_net $scan_enable_port]
array set scan_master $scan_swap_map
set swapped 0
set kept    0

# The scan cells keep D, CLK and QN, so each flop is rebuilt in place with
# its nets and takes the shift enable; SI is joined when chains are stitched
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_master($master_name)]} {
    continue
  }
  set name [$inst getName]
  if {[matches_any $name $scan_exclude_pattern]} {
    incr kept
    continue
  }
  set data  [iterm_net $inst D]
  set clock [iterm_net $inst CLK]
  set out   [iterm_net $inst QN]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master($master_name)] $name]
  foreach {pin net} [list D $data CLK $clock QN $out SE $enable_net] {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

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

puts "Scan swap: $swapped flip-flops to scan cells, $kept left out by name"
puts "Scan swap: $gates clock gates take the shift enable"
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $plain plain flip-flops remain"

save_stage 3_scan
