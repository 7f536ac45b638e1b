set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

# libraries, the macros last so that the cells set the units
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names and never hold their complement, so that the
# layout's scan swap finds them and equivalence pairs them with the RTL. The
# per-partition stage registers are equal copies and must stay apart.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened partition stays an instance
foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $results/synth_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_check_types -max_slew -max_capacitance -violators > $reports/synth_limits.txt
write_netlist $results/synth.v
