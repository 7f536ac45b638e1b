# mode
# Sign-off names func or shift. The layout flow names none and gets the functional clocks with scan_en free.
set timing_mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
}
if {$timing_mode ni {layout func shift}} {
    error "cmp_top.sdc: unknown mode $timing_mode"
}

# grade
# The 1,000 ps grade and the 900 ps grade are timed on one layout. The
# external delays are the same at both, because the parts outside the pins
# do not get faster with the clock.
set grade 1000
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
if {[info exists ::GRADE]} {
    set grade $::GRADE
}
if {$grade ni {1000 900}} {
    error "cmp_top.sdc: unknown grade $grade"
}

# clocks
# Both are edge-aligned and timed together, clk_axi at half the core rate. Shift runs them at one period.
set core_period [dict get [list layout $grade func $grade shift 5000] $timing_mode]
set axi_period [dict get [list layout [expr {2 * $grade}] func [expr {2 * $grade}] shift 5000] $timing_mode]

# The layout asks 52 ps more hold of every output than sign-off does. In
# flat timing the register nearest the mean clock arrival, from which an
# output counts, lies inside a partition, which at FF is clocked some 26 ps
# after the top's registers and shares no clock path with them, so the
# offset and the derates take some 46 ps more from hold there. The rest is
# margin that the ECO's own no longer gives.
set output_minimum [dict get {layout -52 func 0 shift 0} $timing_mode]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Until release 1.7.1 the layout asked 12 ps more hold between the two
# clocks than sign-off does: sign-off's extraction read the clk_core
# registers 6.6 to 15.1 ps later than the flow's and the clk_axi registers
# only 1.9 to 3.0 ps later (release 1.7.1, run 41). The flow now reads
# sign-off's own extraction, and the layout asks the same hold as sign-off;
# the lines stay, so that the clock check reads the margin (now none).
if {$timing_mode eq "layout"} {
    set_clock_uncertainty -hold 8 -from [get_clocks clk_axi] -to [get_clocks clk_core]
    set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_axi]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so they take 10% at every corner. The pattern also finds the partition's memories in flat timing.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# scan enable
if {$timing_mode ne "layout"} {
    # Held low in func and high in shift. The layout flow leaves it free, so that hold repair covers the shift paths too.
    set_case_analysis [dict get {func 0 shift 1} $timing_mode] [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# clk_core

# pattern stream, north edge
# Flat timing counts the top's clk_core inputs from the register nearest the
# mean clock arrival over all registers of both levels, the top's own
# sign-off from the one nearest the mean over the top's registers. At FF
# flat timing's lay 3.8 to 4.1 ps before the top's (runs 41 and 42), so the
# layout asks 8 ps more hold of those inputs than sign-off does (the figure
# and 4 ps for the next layout). Until release 1.7.1 it asked 10 ps more of
# the pattern tag, for the derates on its reference register's clock path,
# then in a partition, and 4 ps more of the other inputs, since sign-off's
# extraction read paths from the ports up to 6.5 ps below the flow's; the
# flow now reads sign-off's extraction (run 41). At SS flat timing's
# reference lay 14.2 to 14.9 ps after the top's, so the layout asks the
# pattern tag, whose registers are the top's own, to arrive 20 ps earlier
# than sign-off does, as the flow's partition_max_margin does for the
# partitions' inputs: run 42 left the tag's ports at -1.3 ps of flat setup
# at 900 ps with 13.0 ps in the flow's own reading. The clock check holds
# both margins to the final layout's figures.
set input_minimum [dict get {layout -8 func 0 shift 0} $timing_mode]
set port_minimum [dict get {layout -8 func 0 shift 0} $timing_mode]
set tag_maximum [dict get {layout 20 func 0 shift 0} $timing_mode]
# clk_axi's registers are all the top's, so flat timing's reference for
# clk_axi is the top's own, and its inputs get no more hold.
set axi_minimum [dict get {layout 0 func 0 shift 0} $timing_mode]
set pattern_stream [get_ports pat_*]
set pattern_tag [get_ports {pat_valid pat_pattern[*] pat_word[*]}]
set_input_delay {*}$core -max 550 $pattern_stream
set_input_delay {*}$core -max [expr {550 + $tag_maximum}] $pattern_tag
set_input_delay {*}$core -min $port_minimum $pattern_stream
set_input_delay {*}$core -min $input_minimum $pattern_tag

# responses, south edge
set responses [get_ports rsp_*]
set_input_delay {*}$core -max 350 $responses
set_input_delay {*}$core -min $port_minimum $responses

# fail flag, east edge
set_output_delay {*}$core -max 500 [get_ports fail_flag]
set_output_delay {*}$core -min $output_minimum [get_ports fail_flag]

# clk_axi

# AXI4-Lite, east edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 900 $axi_inputs
set_input_delay {*}$axi -min $axi_minimum $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min $output_minimum $axi_outputs

# both clocks

# scan, east edge
# Chains 0 to 21 hold clk_core flops and chain 22 the clk_axi flops, so each pin is timed on its chain's clock. scan_en reaches both.
# Outside shift the scan data pins carry nothing, so they get all but 100 ps of the cycle.
# In the layout flow the scan outputs take all but 600 ps of the cycle. A partition's chain then reaches its port within the 2,500 ps that
# the partition's shift budget leaves outside it, once the port's own 2,000 ps are spent.
set scan_delay [dict get {layout 100 func 100 shift 2000} $timing_mode]
set scan_output_delay [dict get [list layout [expr {$grade - 600}] func 100 shift 2000] $timing_mode]
set scan_enable_delay [dict get {layout 0 func 0 shift 2000} $timing_mode]
set core_chains {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set axi_scan_inputs [get_ports {scan_in[22]}]
set axi_scan_outputs [get_ports {scan_out[22]}]
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$axi -max $scan_enable_delay -add_delay [get_ports scan_en]
set_input_delay {*}$axi -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max $scan_delay $core_scan_inputs
set_input_delay {*}$core -min $port_minimum $core_scan_inputs
set_output_delay {*}$core -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core -min $output_minimum $core_scan_outputs
set_input_delay {*}$axi -max $scan_delay $axi_scan_inputs
set_input_delay {*}$axi -min $axi_minimum $axi_scan_inputs
set_output_delay {*}$axi -max $scan_output_delay $axi_scan_outputs
set_output_delay {*}$axi -min $output_minimum $axi_scan_outputs

# resets
# The zero delay on clk_axi, the synchronizers' clock, only gives the reset paths a launch clock, so that check_setup finds no unconstrained endpoint.
set resets [get_ports {rst_core_n rst_axi_n}]
set_input_delay -clock clk_axi 0 $resets
# Both resets are asserted asynchronously and released through two-stage synchronizers, so they get a bound instead of a budget. It also covers any path from them to the AXI outputs.
set_max_delay 1000 -ignore_clock_latency -from $resets
# No hold check on them, because assertion is asynchronous and release is sampled again by the synchronizers.
set_false_path -hold -from $resets

# scan enable in the layout flow
if {$timing_mode eq "layout"} {
    # The layout flow leaves scan_en free at the functional clocks, so that hold repair sees the shift paths. Its setup gets three
    # core cycles, no more than it has inside a shift cycle, because it changes only with the shift clock. Sign-off times these
    # paths in shift mode at 5 ns, and holds scan_en at 0 in func, so this multicycle path is never used at sign-off.
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -end -from [get_ports scan_en]
}

