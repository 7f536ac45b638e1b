foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(COMMON_DIR)/setup.tcl
read_verilog $results/synth.v
link_design $design
source $::env(COMMON_DIR)/constraints.tcl
check_constraints floorplan

source $::env(DESIGN_DIR)/outline.tcl
set_routing_layers -signal $signal_layers
source $::env(DESIGN_DIR)/macros.tcl
source $::env(DESIGN_DIR)/pins.tcl
source $::env(DESIGN_DIR)/regions.tcl
source $::env(DESIGN_DIR)/grid.tcl

check_macros
check_supplies -floorplanning
report_design_area

write_db $results/floorplan.odb
write_def $results/floorplan.def
