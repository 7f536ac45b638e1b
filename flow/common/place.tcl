source $::env(COMMON_DIR)/setup.tcl
read_db $results/scan.odb
set_routing_layers -signal $signal_layers
source $::env(COMMON_DIR)/constraints.tcl

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
if {[info exists spare_mix]} {
  source $::env(COMMON_DIR)/spares.tcl
  place_spares
}
detailed_placement
if {[info exists spare_mix]} {
  fix_spares
}
check_placement

estimate_parasitics -placement
check_constraints place
check_macros
check_supplies
report_design_area
report_design_area > $reports/place_summary.txt
report_worst_slack -max -digits 1 >> $reports/place_summary.txt
report_tns -digits 1 >> $reports/place_summary.txt
report_checks -path_delay max -group_path_count 20 > $reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells [list $tap_master] $results/place.v
