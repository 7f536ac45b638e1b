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

# lead of a clock's blocks ahead of its registers at SS
proc block_lead {clock pins} {
  expr {[register_mean $clock] - [mean [dict values [clock_arrivals [get_name $clock] slow [get_pins $pins]]]]}
}

# delay buffers of one kind that still have the stock size
proc stock_delay_buffers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]] && [[$inst getMaster] getName] eq $::clock_delay_buffer} {
      lappend found $inst
    }
  }
  return $found
}

proc resize_held {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

set trimmed {}

# trees aligned again on the routed wires
# Routing moves the blocks' branch and the registers' tree apart by up to
# some 20 ps, and clk_axi from clk_core alike. Delay buffers ahead of the
# branch or of a tree's root bring them back within half a buffer's step.
# Each stands beside the cell that it drives, so its own nets are taken
# without parasitics until they are routed.
if {[info exists clock_tree_blocks]} {
  foreach clock [all_clocks] {
    set pins [dict keys [clock_arrivals [get_name $clock] slow [block_clock_pins]]]
    if {[llength $pins] == 0} {
      continue
    }
    set branch_root [tree_root $clock [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]]
    set register_root [tree_root $clock [sta::sta_to_db_pin [lindex [register_clock_pins $clock] 0]]]
    for {set count 0} {$count < $clock_delay_buffers} {incr count} {
      set lead [expr {[register_mean $clock] - [mean [dict values [clock_arrivals [get_name $clock] slow [get_pins $pins]]]]}]
      set target [expr {[mean [lmap pin $pins {view_insertion [get_pins $pin] slow}]] - $block_lead_offset}]
      if {abs($lead - $target) <= $clock_delay_step / 2.0} {
        break
      }
      if {$lead > $target} {
        set branch_root [delay_ahead $branch_root [get_name $clock]_block_delay]
      } else {
        set register_root [delay_ahead $register_root [get_name $clock]_tree_delay]
      }
    }
    puts [format "eco: blocks of %s %.1f ps ahead of its registers for %.1f, %d delay buffers" [get_name $clock] $lead $target $count]

    # trim by size
    # A delay buffer moves the lead by some 16 ps, so the loop can leave it
    # up to 8 ps off, and the pattern slices' room to their budget pays for
    # that. Single delay buffers then take a slower size: on the branch where
    # the blocks lead too much, adding one there if it has none, and on the
    # registers' tree where they lead too little.
    set error [expr {$lead - $target}]
    if {$error > $clock_trim_window && [llength [stock_delay_buffers [get_name $clock]_block_delay]] == 0} {
      set branch_root [delay_ahead $branch_root [get_name $clock]_block_delay]
      set_dont_touch [lindex $delay_buffers end]
      set error [expr {[block_lead $clock $pins] - $target}]
    }
    while {abs($error) > $clock_trim_window} {
      set side [expr {$error > 0 ? "block" : "tree"}]
      set free [stock_delay_buffers [get_name $clock]_${side}_delay]
      if {[llength $free] == 0} {
        break
      }
      set inst [lindex $free 0]
      set stock [$inst getMaster]
      set best $stock
      set best_error $error
      foreach cell $clock_trim_buffers {
        resize_held $inst [[ord::get_db] findMaster $cell]
        set trial [expr {[block_lead $clock $pins] - $target}]
        if {abs($trial) < abs($best_error)} {
          set best [$inst getMaster]
          set best_error $trial
        }
      }
      resize_held $inst $best
      if {$best eq $stock} {
        break
      }
      lappend trimmed [$inst getName]
      set error $best_error
    }
    puts [format "eco: blocks of %s %.1f ps off their lead after %d delay buffers sized" [get_name $clock] $error [llength $trimmed]]
  }
}
if {[info exists clock_alignments]} {
  dict for {name reference} $clock_alignments {
    set clock [get_clocks $name]
    set root [tree_root $clock [sta::sta_to_db_pin [lindex [register_clock_pins $clock] 0]]]
    for {set count 0} {$count < $clock_delay_buffers} {incr count} {
      set gap [expr {[register_mean [get_clocks $reference]] - [register_mean $clock]}]
      if {$gap <= $clock_delay_step / 2.0} {
        break
      }
      set root [delay_ahead $root ${name}_delay]
    }
    puts [format "eco: %s %.1f ps ahead of %s, %d delay buffers" $name $gap $reference $count]
  }
}
if {[llength $delay_buffers] > 0} {
  set_dont_touch $delay_buffers
}

# the partitions' budgets at their pins, where the level has partitions
if {[file exists $::env(DESIGN_DIR)/budgets.tcl]} {
  source $::env(DESIGN_DIR)/budgets.tcl
  partition_input_budgets max
  partition_input_budgets min
}
# Registers whose hold sign-off reads below the flow get a larger hold
# uncertainty at their clock pins for this repair alone.
if {[info exists eco_hold_uncertainty]} {
  foreach {pattern uncertainty} $eco_hold_uncertainty {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "eco: $pattern matches no pin"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    puts "eco: hold uncertainty $uncertainty ps at [llength $pins] pins of $pattern"
  }
}
repair_hold $eco_hold_margin $eco_hold_setup_margin
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isBlock] && [$inst getName] ni $trimmed} {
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
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] || $name in $trimmed} {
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
