# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# ============================================================================

source $flow_dir/scan_util.tcl

# ----------------------------------------------------------------------------
# Scan cells by clock domain
# ----------------------------------------------------------------------------
# A flop without a scan twin shifts through the multiplexer that drives its
# D, and the input that the swap left open there is its scan input
proc scan_input {inst} {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL"} {
    return $iterm
  }
  set open {}
  foreach driver [[iterm_net $inst D] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq "NULL"} {
        lappend open $input
      }
    }
  }
  if {[llength $open] != 1} {
    error "flop [$inst getName] has no scan multiplexer in front of D"
  }
  return [lindex $open 0]
}

set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name]
      && !([string match DFF* $master_name] && [matches_any [$inst getName] $scan_mux_pattern])} {
    continue
  }
  set source [clock_source [iterm_net $inst CLK]]
  if {$source eq ""} {
    error "scan cell [$inst getName] has no clock port"
  }
  dict lappend domains $source $inst
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# In columns, each chain runs south down the west half of its stripe and
# back north up the east half, so that it starts and ends at the north edge
# by its scan ports. In rows, each chain runs east along the upper half of its
# band and back west along the lower half, to ports at the west end.
proc chain_order {insts shape} {
  if {$shape eq "columns"} {
    set sorted [lsort -command by_x $insts]
    set half   [expr {[llength $sorted] / 2}]
    set out    [lsort -decreasing -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
    set back   [lsort -command by_y [lrange $sorted $half end]]
  } else {
    set sorted [lsort -decreasing -command by_y $insts]
    set half   [expr {[llength $sorted] / 2}]
    set out    [lsort -command by_x [lrange $sorted 0 [expr {$half - 1}]]]
    set back   [lsort -decreasing -command by_x [lrange $sorted $half end]]
  }
  return [concat $out $back]
}

# Splits cells into count stripes of equal length, west to east for columns
# and north to south for rows
proc stripes {insts count shape} {
  if {$shape eq "columns"} {
    set sorted [lsort -command by_x $insts]
  } else {
    set sorted [lsort -decreasing -command by_y $insts]
  }
  set total  [llength $sorted]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    lappend result [chain_order [lrange $sorted $first $last] $shape]
  }
  return $result
}

# A chain must not end on the first stage of a synchronizer
proc safe_tail {chain} {
  global sync_first_pattern
  set last [expr {[llength $chain] - 1}]
  if {![matches_any [[lindex $chain $last] getName] $sync_first_pattern]} {
    return $chain
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![matches_any [[lindex $chain $i] getName] $sync_first_pattern]} {
      set tail [lindex $chain $i]
      set chain [lreplace $chain $i $i]
      return [linsert $chain end $tail]
    }
  }
  error "chain holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
set chains {}
foreach {domain first count} $scan_chain_plan {
  if {![dict exists $domains $domain]} {
    error "no scan cells on $domain"
  }
  set bit $first
  foreach chain [stripes [dict get $domains $domain] $count $scan_chain_shape] {
    lappend chains $bit $domain [safe_tail $chain]
    incr bit
  }
}
set planned_domains {}
foreach {domain first count} $scan_chain_plan {
  lappend planned_domains $domain
}
foreach domain [dict keys $domains] {
  if {$domain ni $planned_domains} {
    error "scan cells on $domain have no chain"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low: the port leaves its tie for a buffer
# behind the last cell of its chain. That cell often drives a functional
# output too, and without the buffer the scan port's load would slow that
# output in the layout and in the partition's timing view. The buffer is
# kept from later repairs, which could otherwise take it out again.
proc join_scan_out {name net tail} {
  global block scan_out_buffer
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_dead_net $old
  }
  set base   [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] ${base}_buffer]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block ${base}_port]
  [$buffer findITerm Y] connect $out
  $bterm connect $out
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set report [open $out_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-10s %-14s %-14s" chain length domain scan_in scan_out]
set order [open $out_dir/scan_chains.order w]
foreach {bit domain chain} $chains {
  set previous [port_net "$scan_in_port\[$bit\]"]
  foreach inst $chain {
    [scan_input $inst] connect $previous
    set previous [output_net $inst]
    puts $order "$bit [$inst getName]"
  }
  join_scan_out "$scan_out_port\[$bit\]" $previous [lindex $chain end]
  puts $report [format "%-6d %-8d %-10s %-14s %-14s" $bit [llength $chain] $domain \
    "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"]
}
close $order
close $report
puts "Scan stitch: [expr {[llength $chains] / 3}] chains, see $out_dir/scan_chains.rpt"
