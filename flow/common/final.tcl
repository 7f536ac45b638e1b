source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
# the routed database, or the ECO's where a level has one
if {![info exists final_from]} {
  set final_from route
}
read_db $results/$final_from.odb
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl

# hand-off to sign-off and the top, ahead of extraction
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $results/final.v

# parasitics of each corner, as sign-off extracts them
# The kit has one set of extraction rules, so the corners share one extraction.
source $::env(COMMON_DIR)/extract.tcl
extract_as_signoff $results/final.def $results/final_slow.spef $scenes
foreach corner {typical fast} {
  file copy -force $results/final_slow.spef $results/final_$corner.spef
}
# The port delays count from the mean clock arrival as the constraints
# measure it when they are read, so they are read again on the extracted
# wires, as sign-off reads them.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
source $::env(COMMON_DIR)/constraints.tcl

check_constraints final
report_stage final

# insertion delay against the target that the top's tree is built to
if {[info exists clock_insertion_targets]} {
  dict for {clock target} $clock_insertion_targets {
    set mean [mean [dict values [clock_arrivals $clock slow [register_clock_pins [get_clocks $clock]]]]]
    puts [format "final: %s reaches its registers after %.1f ps at the slow corner, target %s ps" $clock $mean $target]
    if {abs($mean - $target) > $clock_insertion_window} {
      error "final: the insertion delay of $clock is off its target by over $clock_insertion_window ps"
    }
  }
}
