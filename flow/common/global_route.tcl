source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing

# repairs on the routes
repair_design
# the partitions' budgets at their pins, where the level has partitions
if {[file exists $::env(DESIGN_DIR)/budgets.tcl]} {
  source $::env(DESIGN_DIR)/budgets.tcl
  partition_input_budgets max
}
repair_setup_estimated $setup_margin
repair_hold_estimated $routed_hold_margin $hold_setup_margin
# A level may ask the design rules to be repaired again after timing
# repair, whose rebuilt cones can leave a slew over its limit (the top of
# run 42: one flop input at 422 ps against 320).
if {[info exists repair_design_after_timing] && $repair_design_after_timing} {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
check_constraints grt
check_macros
check_supplies
report_stage grt

write_db $results/grt.odb
write_def $results/grt.def
