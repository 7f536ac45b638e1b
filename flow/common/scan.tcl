source $::env(COMMON_DIR)/setup.tcl
read_db $results/floorplan.odb
source $::env(COMMON_DIR)/constraints.tcl

# mux-D scan flops in place of the plain ones
# The kit's scan flop adds SE and SI and keeps D, CLK and QN. Each SI is tied
# to its own QN until the chains are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $scan_twins $flop]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_twins $flop]]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

check_constraints scan
report_design_area

write_db $results/scan.odb
write_def $results/scan.def
