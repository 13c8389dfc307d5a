# ============================================================================
# ras_stack.sdc
# Timing constraints of the stack partition
# ============================================================================

# ----------------------------------------------------------------------------
# Mode (SIGNOFF_MODE: func or shift)
# ----------------------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} else {
    set timing_mode func
}
if {$timing_mode ni {func shift}} {
    error "ras_stack.sdc: unknown SIGNOFF_MODE $timing_mode"
}

# ----------------------------------------------------------------------------
# Port budgets (ps)
# ----------------------------------------------------------------------------
set core_period  [expr {$timing_mode eq "shift" ? 10000.0 : 833.0}]
# Core-domain skew limit of the specification
set spine_skew   120.0
# Buffered chain wire of up to 900 um from the west end of the strip
set scan_wire    500.0

# Spine: each side keeps half the period less the skew (833 / 2 - 120), so the port delay is 833 / 2 + 120
set spine_delay  [expr {$core_period / 2.0 + $spine_skew}]
# Scan: block budget plus the chain wire from the west end of the strip, 5000 + 500 (shift), 83.3 + 500 (func)
set scan_block   [expr {$timing_mode eq "shift" ? 5000.0 : $core_period / 10.0}]
set scan_delay   [expr {$scan_block + $scan_wire}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
set test_value [expr {$timing_mode eq "shift" ? 1 : 0}]

# The layout flow leaves scan enable free, so that repair buffers its tree
# and mends hold on the shift paths in both modes at once
if {![info exists ::flow_scan_free]} {
    # Scan enable is 0 in functional mode and 1 while shifting
    set_case_analysis $test_value [get_ports scan_en]
} else {
    # Free in the flow only: the enable's setup belongs to the shift mode's
    # 10 ns period, which sign-off times with the case analysis above
    set_false_path -setup -from [get_ports scan_en]
}
# Test mode is 0 in functional mode and 1 while shifting (macros idle)
set_case_analysis $test_value [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they get 10% on both edges
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early 0.90 -cell_delay $macro_cells
        set_timing_derate -late  1.10 -cell_delay $macro_cells
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# A timing view is written without the port driver, because the view would
# otherwise count the driver's delay into every arc, the clock's included
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------
set spine_inputs  [get_ports {spine_reset spine_evt_valid* spine_evt_data*
                              spine_reg_valid spine_reg_write spine_reg_table* spine_reg_index* spine_reg_wdata*}]
set spine_outputs [get_ports {spine_evt_credit* spine_bcast_valid spine_bcast_data*
                              spine_reg_ready spine_reg_done spine_reg_rdata* spine_init_done spine_log_ptr*}]

set_input_delay  {*}$core_edge -max $spine_delay $spine_inputs
set_input_delay  {*}$core_edge -min 0 $spine_inputs
set_output_delay {*}$core_edge -max $spine_delay $spine_outputs
set_output_delay {*}$core_edge -min 0 $spine_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$core_edge -max $scan_delay $scan_inputs
set_input_delay  {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_delay $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs
