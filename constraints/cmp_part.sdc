# mode
# Sign-off names func or shift. The layout flow names none and gets the functional clock with scan_en free.
set timing_mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {layout func shift}} {
    error "cmp_part.sdc: unknown mode $timing_mode"
}

# grade
# The 1,000 ps grade and the 900 ps grade are timed on one layout. The grade
# sets the functional period and the maximum budgets. The minimum budgets
# hold at both, since hold does not depend on the period.
set grade 1000
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {[info exists ::GRADE]} {
    set grade $::GRADE
}
if {$grade ni {1000 900}} {
    error "cmp_part.sdc: unknown grade $grade"
}

# clk_core
set core_period [dict get [list layout $grade func $grade shift 5000] $timing_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The counter and alignment macros have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# scan enable
if {$timing_mode ne "layout"} {
    # Held low in func and high in shift. The layout flow leaves it free, so that hold repair covers the shift paths too.
    set_case_analysis [dict get {func 0 shift 1} $timing_mode] [get_ports scan_en]
}

# drivers and loads
# Timing views are written without input drivers, because the view would add the clock driver's delay to every arc.
set timing_views 0
if {[info exists ::env(TIMING_VIEWS)]} {
    set timing_views $::env(TIMING_VIEWS)
}
if {[info exists ::TIMING_VIEWS]} {
    set timing_views $::TIMING_VIEWS
}
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# The layout asked 3 ps more hold of the inputs than sign-off does while
# sign-off read the paths from them up to 3 ps below the flow. That was the
# flow reading the port delays before extraction, 2.4 ps off sign-off's
# reference at FF (run 38's layout); the flow now reads them again on the
# extracted wires (flow/common/eco.tcl) and asks what sign-off asks.
set input_offset [dict get {layout 0 func 0 shift 0} $timing_mode]

# pattern slice, north edge
set pattern_slice [get_ports {pat_expect[*] pat_mask[*]}]
set_input_delay {*}$core -max [dict get {1000 700 900 675} $grade] $pattern_slice
set_input_delay {*}$core -min [expr {-20 + $input_offset}] $pattern_slice

# response slice, south edge
set response_slice [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$core -max [dict get {1000 650 900 630} $grade] $response_slice
set_input_delay {*}$core -min [expr {-10 + $input_offset}] $response_slice

# tag, reset, configuration and counter requests, east edge
set east_inputs [get_ports {rst_n cmp_valid cmp_armed cmp_word[*] cfg_round_trip[*] cnt_req cnt_addr[*] cnt_clear}]
set_input_delay {*}$core -max 300 $east_inputs
set_input_delay {*}$core -min [expr {5 + $input_offset}] $east_inputs

# summary and counter read data, east edge
set east_outputs [get_ports {sum_valid sum_count[*] sum_first[*] sum_error sum_overrun cnt_rdata[*] cnt_rvalid cnt_busy}]
set_output_delay {*}$core -max [dict get {1000 300 900 310} $grade] $east_outputs
set_output_delay {*}$core -min -35 $east_outputs

# scan, east edge
# scan_en changes only with the shift clock, and shift times it at 5 ns. In func it is held by case analysis.
if {$timing_mode eq "shift"} {
    set scan_enable_delay 2500
    set scan_input_delay 2500
    set scan_input_minimum -10
    set scan_output_delay 2500
} elseif {$timing_mode eq "layout"} {
    # The layout flow repairs hold on the shift paths, so scan_in takes the shift mode's minimum.
    set scan_enable_delay 500
    set scan_input_delay 600
    set scan_input_minimum -10
    set scan_output_delay 650
} else {
    set scan_enable_delay 0
    set scan_input_delay 600
    set scan_input_minimum -10
    set scan_output_delay 650
}
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_input_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $scan_input_minimum [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -20 [get_ports {scan_out[*]}]

# scan enable in the layout flow
if {$timing_mode eq "layout"} {
    # The layout flow leaves scan_en free at the functional clock, so that hold repair sees the shift paths. Its setup gets three
    # cycles less its 500 ps delay, within the 2.5 ns that it has inside a shift cycle, because it changes only with the shift clock. Sign-off times these paths
    # in shift mode at 5 ns, and holds scan_en at 0 in func, so this multicycle path is never used at sign-off.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]
}
