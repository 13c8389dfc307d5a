# ============================================================================
# eqcheck.tcl
# Writes an eqcheck job for one level's netlist
# ============================================================================

# tclsh tools/eqcheck.tcl -top T -netlist N -dir D -clocks C -libs L -threads n -budget s
array set option {-threads 4 -budget 3600 -clocks core_clk}
foreach {key value} $argv { set option($key) $value }
foreach key {-top -netlist -dir -libs} {
    if {![info exists option($key)]} { error "eqcheck.tcl: $key is missing" }
}

set top    $option(-top)
set folder [file normalize $option(-dir)]
set inputs [file join $folder in]

# ----------------------------------------------------------------------------
# Netlist without scan outputs
# ----------------------------------------------------------------------------
# The reference is written without scan_out, so the copy turns that port into a
# plain wire. The chains are compared with scan_en held at 0.
set channel [open $option(-netlist) r]
set text [read $channel]
close $channel

set header_pattern [format {module\s+%s\s*\(([^;]*)\);} $top]
if {![regexp -indices $header_pattern $text -> ports]} {
    error "eqcheck.tcl: no module $top in $option(-netlist)"
}
set port_list [string range $text {*}$ports]
set kept {}
foreach name [split $port_list ","] {
    set name [string trim $name]
    if {$name ne "scan_out"} { lappend kept $name }
}
set text [string replace $text {*}$ports [join $kept ", "]]
if {[regsub {\n(\s*)output(\s+\[[^]]*\])?\s+scan_out\s*;} $text "\n\\1wire\\2 scan_out;" text] != 1} {
    error "eqcheck.tcl: no scan_out output in $option(-netlist)"
}

file mkdir $inputs
set channel [open [file join $inputs netlist.v] w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
proc quoted {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

proc real_path {path} {
    set path [file normalize $path]
    while {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    return $path
}

set libraries [lmap lib $option(-libs) { real_path $lib }]
set clocks $option(-clocks)

set job [open [file join $folder job.yaml] w]
puts $job "input_paths:"
puts $job "  - [quoted {in/ref.v in/ref.v.boxes}]"
puts $job "  - [quoted {in/netlist.v in/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libraries]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: [quoted {in/hints}]"
if {[llength $clocks] > 1} {
    # Two asynchronous clocks: glitch and crossing guards are left to the crossing check
    puts $job "control_rule: off"
}
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.detail.log"
puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-budget)"
close $job
