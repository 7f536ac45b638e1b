source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl

# fill ahead of the router, so that it routes around the decaps' metal
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set stream [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
puts "route: $markers markers"
if {$markers > 0} {
  error "route: $markers markers left, see $reports/route_drc.rpt"
}

check_macros
check_supplies

# written ahead of extraction, which drops the router's patches
write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
check_constraints route
report_stage route
