# ============================================================================
# floorplan_util.tcl
# Grid snapping and pin-list helpers for floorplan scripts
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc core_box {} {
  global block
  set box [$block getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Round down to a multiple of step, in microns
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc insts_of_master {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Places one macro with its lower-left corner at x y and fixes it there
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
}

# Keeps global placement off a strip beside a macro's pin edge, so that hold
# buffers placed later find room there; the strip is soft for that reason
proc pin_side_keepout {inst side width} {
  global block dbu macro_halo_x
  set box   [$inst getBBox]
  set span  [expr {round($width * $dbu)}]
  set inner [expr {round($macro_halo_x * $dbu)}]
  if {$side eq "west"} {
    set x1 [expr {[$box xMin] - $inner - $span}]
    set x2 [expr {[$box xMin] - $inner}]
  } else {
    set x1 [expr {[$box xMax] + $inner}]
    set x2 [expr {[$box xMax] + $inner + $span}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# Side of a macro on which its pins lie, after placement
proc pin_side {inst} {
  if {[$inst getOrient] in {MY R180}} {
    return east
  }
  return west
}

# Port names of bits first to last of a bus
proc bus_bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Ports of the design whose names match any of the patterns
proc ports_matching {patterns} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc pins_on_edge {names edge low high} {
  if {[llength $names] == 0} {
    return
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
}

proc place_pin_at {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
