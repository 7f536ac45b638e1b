source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set block [ord::get_db_block]

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# places before the repair
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# The last hold misses after detailed routing are mended where they are.
# Only the cells that the repair adds or moves are placed again, and only
# their nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $touched]] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set stream [open $reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
puts "eco: $markers markers"
if {$markers > 0} {
  error "eco: $markers markers left, see $reports/eco_drc.rpt"
}

check_macros
check_supplies

# written ahead of extraction, which drops the router's patches
write_db $results/eco.odb
write_def $results/eco.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
check_constraints eco
report_stage eco
