# ============================================================================
# synth.tcl
# gatesyn synthesis of one level
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set sdc_file   [setting SYNTH_SDC]
set threads    [setting SYNTH_THREADS 4]
set effort     [setting SYNTH_EFFORT medium]
set clock_gate [setting SYNTH_CLOCK_GATE ICGx1_ASAP7_75t_R]
set flop_vt    [setting SYNTH_FLOP_VT L]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, so that their ps and fF set the units; macros last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
}

# Scan flops are swapped in after the floorplan, so every flop needs an SDFH twin:
# DFFHQx4 has none. The platform's bars on fractional drives are kept for the router.
# Flip-flops and ties come from one threshold voltage, the first named.
set barred [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx*]
foreach vt {L R SL} {
    if {$vt ne $flop_vt} { lappend barred DFF*_ASAP7_75t_$vt TIE*_ASAP7_75t_$vt }
}
set_dont_use $barred
unset_dont_use $clock_gate

set_tie_cells -high [list TIEHIx1_ASAP7_75t_$flop_vt H] -low [list TIELOx1_ASAP7_75t_$flop_vt L]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay, so that
# the equivalence and register checks find every register of the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $clock_gate

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set read_options [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) { lappend read_options -blackbox $box }
}
read_rtl {*}$read_options {*}[setting SYNTH_FILES]
link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set SIGNOFF_MODE [setting SIGNOFF_MODE func]
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort $effort -stages $out_dir/stages
write_hints $out_dir/hints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_checks -path_count 20    > $out_dir/timing.rpt
report_checks -format end -path_count 200 > $out_dir/endpoints.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt
report_check_types              > $out_dir/electrical.rpt
report_self_check               > $out_dir/self_check.rpt
write_register_record           $out_dir/registers.tsv

# Cell classes for the Vt share and the size targets
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} { set boxes $::env(SYNTH_BLACKBOXES) }
set counts [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 macros 0 partitions 0 gates 0 ties 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {$master in $boxes} {
        dict incr counts partitions
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[string match DFF* $master]} {
        dict incr counts registers
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } else {
        dict incr counts gates
    }
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts partitions]}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-24s %s" level $top]
puts $summary [format "%-24s %s" mode $SIGNOFF_MODE]
dict for {name value} $counts { puts $summary [format "%-24s %d" $name $value] }
puts $summary [format "%-24s %d" logic_cells [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]]
if {$standard > 0} {
    puts $summary [format "%-24s %.2f" slvt_percent [expr {100.0 * [dict get $counts SLVT] / $standard}]]
}
puts $summary [format "%-24s %s" worst_slack [worst_slack -max]]
puts $summary [format "%-24s %s" total_negative_slack [total_negative_slack -max]]
close $summary

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_netlist $out_dir/netlist.v
