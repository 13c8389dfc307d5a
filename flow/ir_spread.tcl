# ============================================================================
# ir_spread.tcl
# Static IR drop of the top's grid with each partition's current spread over
# the crossings of the top's M6 straps with the partition's supply pins
# ============================================================================
# The sign-off command gives a hardened partition's whole current to one node
# on the centre line of its supply pins, so its top-level figure carries that
# current along the partition's own thin M5 pins to the centre line. This
# check gives the same current to the places where it leaves the top's grid:
# one sink at every crossing of a top M6 strap with a partition supply pin,
# each with an equal share of the partition's power. The top's own cells
# keep their own power. The grid is fed at the bump feed points of the top's
# sign-off configuration, and the drop is judged against the top's share.
#
# Settings (environment):
#   IR_ODB       routed top database
#   IR_CONFIG    the top's sign-off configuration, for its bump feed points
#   IR_POWER     power of each top cell, a table with instance and total_w
#   IR_BLOCK_MW  power of each partition master, "master=mW ..."
#   IR_NET       supply net, VDD or VSS
#   IR_LIMIT     largest drop in percent of the supply
#   IR_VOLTS     supply voltage
#   IR_SCALE     factor on every power (1 for the design)
#   IR_SINKS     spread (default): a sink at every crossing; centre: only at
#                the crossing nearest each pin's centre, as the command does
#   IR_OUT       folder of the results

foreach name {IR_ODB IR_CONFIG IR_POWER IR_BLOCK_MW IR_NET IR_LIMIT IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir_spread: $name is not set"; exit 2
  }
}
set net_name $::env(IR_NET)
set limit    $::env(IR_LIMIT)
set volts    $::env(IR_VOLTS)
set scale    [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0}]
set out      $::env(IR_OUT)
set mode     [expr {[info exists ::env(IR_SINKS)] ? $::env(IR_SINKS) : "spread"}]
if {$mode ni {spread centre}} { fail "IR_SINKS must be spread or centre" }
file mkdir $out

proc fail {message} { puts "ir_spread: $message"; exit 2 }

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name" }

# ----------------------------------------------------------------------------
# Sheet and cut resistances in ohms: the kit's wire values (its RC script,
# per um at minimum width), and M7's for M8 and M9, for which it gives none
# ----------------------------------------------------------------------------
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
          V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer value} $ohms {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} { fail "no layer $layer" }
  $tech_layer setResistance $value
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# ----------------------------------------------------------------------------
# Power of the top's own cells
# ----------------------------------------------------------------------------
set file [open $::env(IR_POWER)]
set header [split [gets $file] "\t"]
set name_column  [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} { fail "$::env(IR_POWER): no instance or total_w column" }
set top_watts 0.0
set cells 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields $name_column]]
  set watts [lindex $fields $power_column]
  if {$inst eq "NULL"} { fail "$::env(IR_POWER): no instance [lindex $fields $name_column]" }
  if {![string is double -strict $watts]} { fail "$::env(IR_POWER): unreadable line: $line" }
  if {$watts > 0 && ![[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale}]
    set top_watts [expr {$top_watts + $watts * $scale}]
    incr cells
  }
}
close $file

# ----------------------------------------------------------------------------
# Sinks of the partitions' current
# ----------------------------------------------------------------------------
set block_mw [dict create]
foreach entry $::env(IR_BLOCK_MW) {
  lassign [split $entry =] master mw
  if {![string is double -strict $mw]} { fail "IR_BLOCK_MW: unreadable entry $entry" }
  dict set block_mw $master $mw
}

# The sink is a small cell whose pin lies on the top's M6 strap at a crossing
set lef [open $out/ir_spread_sink_$net_name.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO ir_spread_sink_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.288 BY 0.288 ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}] ;"
puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.288 0.288 ;\n    END\n  END $net_name"
puts $lef "END ir_spread_sink_$net_name\nEND LIBRARY"
close $lef
read_lef $out/ir_spread_sink_$net_name.lef
set sink [[ord::get_db] findMaster ir_spread_sink_$net_name]
if {$sink eq "NULL"} { fail "the sink cell was not read" }

# M6 straps of the net, as boxes
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {$straps eq {}} { fail "no M6 straps of $net_name" }

set sinks 0
set block_watts 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set master_name [$master getName]
  if {![dict exists $block_mw $master_name]} { fail "no power given for partition $master_name" }
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is not in R0" }
  lassign [$inst getLocation] origin_x origin_y
  # Every crossing of a top M6 strap with one of the partition's supply pins
  set places {}
  foreach mterm_block [$master getMTerms] {
    if {[$mterm_block getName] ne $net_name} { continue }
    foreach pin [$mterm_block getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} { continue }
        set x0 [expr {[$box xMin] + $origin_x}]
        set x1 [expr {[$box xMax] + $origin_x}]
        set y0 [expr {[$box yMin] + $origin_y}]
        set y1 [expr {[$box yMax] + $origin_y}]
        set crossings {}
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 >= $y0 && $sy1 <= $y1} {
            lappend crossings [list [expr {($x0 + $x1) / 2}] [expr {($sy0 + $sy1) / 2}]]
          }
        }
        if {$mode eq "centre" && $crossings ne {}} {
          set centre [expr {($y0 + $y1) / 2.0}]
          set crossings [list [lindex [lsort -real -index 0 [lmap place $crossings {
            list [expr {abs([lindex $place 1] - $centre)}] $place}]] 0 1]]
        }
        lappend places {*}$crossings
      }
    }
  }
  if {$places eq {}} { fail "no crossing of an M6 strap with a $net_name pin of [$inst getName]" }
  set watts [expr {[dict get $block_mw $master_name] * 1e-3 * $scale}]
  set share [expr {$watts / [llength $places]}]
  set half [expr {round(0.144 * $dbu)}]
  set count 0
  foreach place $places {
    lassign $place x y
    set sink_inst [odb::dbInst_create $block $sink "ir_spread_[$inst getName]_[incr count]"]
    $sink_inst setLocation [expr {$x - $half}] [expr {$y - $half}]
    $sink_inst setPlacementStatus FIRM
    [$sink_inst findITerm $net_name] connect $net
    set_pdnsim_inst_power -inst [$sink_inst getName] -power $share
  }
  incr sinks $count
  set block_watts [expr {$block_watts + $watts}]
  puts [format "ir_spread: %s (%s) %.2f mW over %d sinks" [$inst getName] $master_name [expr {$watts * 1e3}] $count]
}

# ----------------------------------------------------------------------------
# Feed points of the bumps, as the pins of the net
# ----------------------------------------------------------------------------
set text [read [set config [open $::env(IR_CONFIG)]]]
close $config
if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> entries]} { fail "$::env(IR_CONFIG): no sources.$net_name" }
set points [regexp -all -inline {\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]} $entries]
if {[llength $points] == 0} { fail "$::env(IR_CONFIG): no feed points of $net_name" }

# Each feed point is a source as wide as the strap under it
set feed_volts [expr {[$net getSigType] eq "POWER" ? $volts : 0}]
set vsrc [open $out/$net_name.vsrc w]
set fed 0
foreach {all layer x y} $points {
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set size ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] <= $px && [$box xMax] >= $px && [$box yMin] <= $py && [$box yMax] >= $py} {
        set size [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        break
      }
    }
    if {$size ne ""} { break }
  }
  if {$size eq ""} { fail "feed point $layer $x $y lies on no strap of $net_name" }
  puts $vsrc "$x, $y, $size, $feed_volts"
  incr fed
}
close $vsrc

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv

# Worst node among the top's cells and the sinks
set worst_drop -1
set worst_at ""
set file [open $out/$net_name.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] inst terminal layer x y voltage
  if {![string is double -strict $voltage]} { fail "$out/$net_name.voltage.csv: unreadable line: $line" }
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  if {$drop > $worst_drop} { set worst_drop $drop; set worst_at "$inst ($x, $y)" }
}
close $file
if {$worst_drop < 0} { fail "$out/$net_name.voltage.csv: no nodes" }
set percent [expr {100.0 * $worst_drop / $volts}]
set state [expr {$percent <= $limit ? "met" : "not met"}]
set summary [format "ir_spread: %s %.3f%% (%.2f mV) at %s, limit %s%%, %s; top cells %.2f mW, partitions %.2f mW over %d sinks (%s), %d feed points, scale %s" \
  $net_name $percent [expr {$worst_drop * 1e3}] $worst_at $limit $state [expr {$top_watts * 1e3}] [expr {$block_watts * 1e3}] $sinks $mode $fed $scale]
puts $summary
set file [open $out/$net_name.summary.txt w]
puts $file $summary
close $file
exit [expr {$state eq "met" ? 0 : 1}]
