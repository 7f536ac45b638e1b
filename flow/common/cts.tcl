source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer

# repeaters that the level plans by hand
if {[file exists $::env(DESIGN_DIR)/repeaters.tcl]} {
  source $::env(DESIGN_DIR)/repeaters.tcl
}

# a buffer behind every input port, where sign-off wants one before logic
buffer_ports -inputs
detailed_placement

# macro clock pins off the clock nets
# The tree builder would balance the macros with the registers. Their clock
# pins are taken off here and hung on an early branch once the tree stands,
# so that the 50 ps of hold at every macro input needs few buffers. Blocks
# with a tree of their own get a branch of their own too.
set block [ord::get_db_block]
set source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set source_nets [[$block findBTerm [get_full_name $source]] getNet] [get_name $clock]
  }
}
set macro_pins {}
set block_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $source_nets $net]} {
      if {[tree_block $inst]} {
        dict lappend block_pins $net $iterm
      } else {
        dict lappend macro_pins [$inst getName] [list [[$iterm getMTerm] getName] $net]
      }
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_pins] macros off the clock nets"

# port registers off the clock nets
# The registers behind the slice inputs sit on the tree without clock gates,
# which reaches them earlier than the gated registers at SS and about as
# early at FF. Their hold padding costs some 2.3 ps of setup at SS for each
# ps at FF, and a tree buffer only 1.5, so they are hung on early branches of
# their own, which lead the registers by early_register_lead at SS.
set early_pins {}
if {[info exists early_register_ports]} {
  set register_masters [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]
  foreach {group ports} $early_register_ports {
    set found {}
    set nets [lmap port [get_ports $ports] {[$block findBTerm [get_full_name $port]] getNet}]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $register_masters} {
          dict set found [$inst getName] $inst
        } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    foreach inst [dict values $found] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [sta::is_clock [sta_pin $iterm]]} {
          dict lappend early_pins $group [list $iterm $net]
          $iterm disconnect
        }
      }
    }
    puts "cts: [llength [dict get $early_pins $group]] $group registers off the clock nets"
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# branches of the blocks
# Each clock's blocks get a branch from beside the root of the tree. The
# registers' tree or the branch is then delayed until the blocks are reached
# ahead of the registers by the largest lead that a block asks for, the
# insertion delay that its view gives less its offset.
dict for {net pins} $block_pins {
  set clock [get_clocks [dict get $source_nets $net]]
  set name [get_name $clock]
  set tree_root [first_load $net]
  foreach iterm $pins {
    $iterm connect $net
  }
  set branch_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -location [place_of $tree_root] -buffer_name block_clkbuf -net_name block_clk]
  set branch_net [[[$block findInst [get_full_name $branch_buffer]] findITerm Y] getNet]
  clock_tree_synthesis -clk_nets [$branch_net getName] -buf_list $clock_buffers \
    -max_skew $block_max_skew -max_slew $clock_max_slew
  estimate_parasitics -placement
  set branch_root [[$block findInst [get_full_name $branch_buffer]] findITerm A]

  set count 0
  set step $clock_delay_step
  while 1 {
    set arrivals [dict values [clock_arrivals $name slow [lmap iterm $pins {sta_pin $iterm}]]]
    set lead [expr {[register_mean $clock] - [mean $arrivals]}]
    set target [tcl::mathfunc::max {*}[lmap iterm $pins {block_lead_target [sta_pin $iterm]}]]
    if {$count > 0} {
      set step [expr {abs($lead - $last_lead)}]
    }
    if {abs($lead - $target) <= $step / 2} {
      break
    }
    if {$count == $clock_delay_buffers} {
      error [format "cts: the blocks of %s lead its registers by %.1f ps, not %.1f" $name $lead $target]
    }
    if {$lead < $target} {
      if {![info exists tree_chain_place]} {
        set tree_chain_place [place_of $tree_root]
        set tree_chain_stage 0
      }
      set tree_root [delay_ahead $tree_root ${name}_tree_delay]
      if {[info exists delay_chain_spacing]} {
        space_chain_stage $tree_root $tree_chain_place [incr tree_chain_stage] $delay_chain_spacing
      }
    } else {
      set branch_root [delay_ahead $branch_root ${name}_block_delay]
    }
    estimate_parasitics -placement
    set last_lead $lead
    incr count
  }
  puts [format "cts: %d blocks of %s on %s, %.1f ps ahead of the registers for %.1f, %d delay buffers" \
    [llength $pins] $name [$branch_net getName] $lead $target $count]
}

# clocks matched to the registers of another
# A tree that ends earlier than its reference gets buffers ahead of its root,
# until it is as near to it as one buffer's step allows.
if {[info exists clock_alignments]} {
  if {![info exists clock_alignment_buffers]} {
    set clock_alignment_buffers $clock_delay_buffers
  }
  dict for {name reference} $clock_alignments {
    set clock [get_clocks $name]
    set root [first_load [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]]
    set count 0
    set step $clock_delay_step
    while 1 {
      set gap [expr {[register_mean [get_clocks $reference]] - [register_mean $clock]}]
      if {$count > 0} {
        set step [expr {$last_gap - $gap}]
      }
      if {$gap <= $step / 2} {
        break
      }
      if {$count == $clock_alignment_buffers} {
        break
      }
      if {$count == 0} {
        set chain_place [place_of $root]
      }
      set root [delay_ahead $root ${name}_delay]
      if {[info exists delay_chain_spacing]} {
        space_chain_stage $root $chain_place [expr {$count + 1}] $delay_chain_spacing
      }
      estimate_parasitics -placement
      set last_gap $gap
      incr count
    }
    if {abs($gap) > $clock_alignment_window} {
      error [format "cts: the registers of %s are reached %.1f ps ahead of those of %s" $name $gap $reference]
    }
    puts [format "cts: %s matched to %s by %d buffers, %.1f ps apart" $name $reference $count $gap]
  }
}

# early branch for the macros
# The macros of each clock get a tree of their own, fed from the output of
# the root buffer of the register tree, so that the registers' branches see
# no added load but for one pin near the middle. In a deep tree the branch is
# fed instead from the tree net nearest to the macros among those that lead
# the registers by macro_feed_lead.
set branch 0
dict for {net clock} $source_nets {
  set pins {}
  set x 0
  set y 0
  dict for {name entries} $macro_pins {
    foreach entry $entries {
      lassign $entry pin source_net
      if {$source_net ne $net} {
        continue
      }
      set iterm [[$block findInst $name] findITerm $pin]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  set feed $net
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {[$iterm isInputSignal] && $cell ne "" && [get_property $cell is_buffer]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set feed [$output getNet]
        }
      }
      break
    }
  }

  if {[info exists macro_feed_lead]} {
    set feed [tree_feed $clock $macro_feed_lead $macro_lead_window \
      [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]]
  }

  set loads {}
  foreach iterm $pins {
    $iterm connect $feed
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
    -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
    -buffer_name macro_clkbuf_$branch -net_name macro_clk_$branch]
  set macro_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffers \
    -max_skew $macro_max_skew -max_slew $clock_max_slew
  estimate_parasitics -placement

  # A branch fed from deep in the tree is delayed down to its lead; so is one
  # fed from the root whose register tree has grown deeper, as it has with the
  # spare flops, so that the earliest macro pin stays within half the window
  # of its lead.
  if {[info exists macro_feed_lead] || [info exists spare_mix]} {
    set branch_root [[$block findInst [get_full_name $buffer]] findITerm A]
    set loads [lmap iterm $pins {sta_pin $iterm}]
    set bound [expr {$macro_clock_lead + $macro_lead_window / ([info exists macro_feed_lead] ? 1.0 : 2.0)}]
    for {set delays 0} {$delays < $clock_delay_buffers} {incr delays} {
      set lead [expr {[register_mean [get_clocks $clock]] - [tcl::mathfunc::min {*}[dict values [clock_arrivals $clock slow $loads]]]}]
      if {$lead <= $bound} {
        break
      }
      set branch_root [delay_ahead $branch_root ${clock}_macro_delay [expr {[info exists macro_delay_cell] ? $macro_delay_cell : ""}]]
      estimate_parasitics -placement
    }
  }
  puts "cts: $count macro clock pins of $clock on [$macro_net getName], fed from [$feed getName]"
  incr branch
}
estimate_parasitics -placement

# early branches of the port registers
# Each group gets a branch fed from the output of the tree's root buffer,
# with a tree of its own, and delay buffers ahead of it until it leads the
# registers by early_register_lead within half a buffer's step.
dict for {group entries} $early_pins {
  set x 0
  set y 0
  set loads {}
  foreach entry $entries {
    lassign $entry iterm net
    $iterm connect $net
    lassign [place_of $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    lappend loads [sta_pin $iterm]
  }
  set count [llength $entries]
  set clock [get_clocks [dict get $source_nets $net]]
  set feed [root_output $net]
  if {[info exists early_register_feed_lead]} {
    set feed [tree_feed [get_name $clock] $early_register_feed_lead $clock_delay_step [expr {$x / $count}] [expr {$y / $count}]]
  }
  foreach iterm [lmap entry $entries {lindex $entry 0}] {
    $iterm disconnect
    $iterm connect $feed
  }
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name ${group}_clkbuf -net_name ${group}_clk]
  set group_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
  clock_tree_synthesis -clk_nets [$group_net getName] -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
  estimate_parasitics -placement
  set group_root [[$block findInst [get_full_name $buffer]] findITerm A]

  # The delay is made of the kit's delay cells, whose delay is some 2.3
  # times as long at SS as at FF, against 1.5 for a tree buffer, so that the
  # registers lead further at FF, where their hold padding is decided, than
  # at SS. The chain grows by the largest cell while the lead is over
  # target by half its delay, and each cell then takes the size that leaves
  # the lead nearest the target.
  set chain {}
  for {set delays 0} {$delays < $clock_delay_buffers} {incr delays} {
    set lead [expr {[register_mean $clock] - [mean [dict values [clock_arrivals [get_name $clock] slow $loads]]]}]
    if {$lead - $early_register_lead <= $early_delay_step / 2.0} {
      break
    }
    set group_root [delay_ahead $group_root [get_name $clock]_${group}_delay [lindex $early_delay_cells 0]]
    lappend chain [$group_root getInst]
    estimate_parasitics -placement
  }
  foreach inst $chain {
    set best [$inst getMaster]
    set best_error [expr {$lead - $early_register_lead}]
    foreach cell $early_delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[register_mean $clock] - [mean [dict values [clock_arrivals [get_name $clock] slow $loads]]] - $early_register_lead}]
      if {abs($trial) < abs($best_error)} {
        set best [$inst getMaster]
        set best_error $trial
      }
    }
    $inst swapMaster $best
    estimate_parasitics -placement
    set lead [expr {$early_register_lead + $best_error}]
  }
  set fast_lead [expr {[mean [dict values [clock_arrivals [get_name $clock] fast [register_clock_pins $clock]]]] \
    - [mean [dict values [clock_arrivals [get_name $clock] fast $loads]]]}]
  puts [format "cts: %d %s registers on %s, %.1f ps ahead of the registers at SS and %.1f at FF, %d delay cells" \
    $count $group [$group_net getName] $lead $fast_lead $delays]
}

# leads of single blocks
# The macros' branch and the other clock's tree change the registers' mean
# arrival after the blocks' branch was delayed. Each block that still leads
# its own target by over half a step, since the branch reaches the blocks
# unevenly or their targets differ, gets delay buffers of its own beside its
# clock pin.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [dict keys [clock_arrivals $name slow [block_clock_pins]]] {
    set pin [get_pins $pin]
    set target [block_lead_target $pin]
    set cell [expr {[info exists block_delay_cells] ? [lindex $block_delay_cells 0] : $clock_delay_buffer}]
    set step [expr {[info exists block_delay_cells] ? $block_delay_step : $clock_delay_step}]
    set chain {}
    for {set count 0} {$count < $clock_delay_buffers} {incr count} {
      set lead [expr {[register_mean $clock] - [lindex [dict values [clock_arrivals $name slow $pin]] 0]}]
      if {$lead - $target <= $step / 2.0} {
        break
      }
      lappend chain [[delay_ahead [sta::sta_to_db_pin $pin] ${name}_block_delay $cell] getInst]
      estimate_parasitics -placement
    }
    # sizes of the block's own delay cells, each the one that leaves the
    # lead nearest the target
    if {[info exists block_delay_cells]} {
      foreach inst $chain {
        set best [$inst getMaster]
        set best_error [expr {$lead - $target}]
        foreach size $block_delay_cells {
          $inst swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          set trial [expr {[register_mean $clock] - [lindex [dict values [clock_arrivals $name slow $pin]] 0] - $target}]
          if {abs($trial) < abs($best_error)} {
            set best [$inst getMaster]
            set best_error $trial
          }
        }
        $inst swapMaster $best
        estimate_parasitics -placement
        set lead [expr {$target + $best_error}]
      }
    }
    puts [format "cts: %s %.1f ps ahead of the registers for %.1f, %d delay cells of its own" \
      [get_full_name $pin] $lead $target $count]
  }
}

# The delays are kept through timing repair, which would take them for
# needless buffers.
if {[llength $delay_buffers] > 0} {
  set_dont_touch $delay_buffers
}

# leads of the early branch and the blocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean [dict values [clock_arrivals $name slow [register_clock_pins $clock]]]]
  dict for {pin time} [clock_arrivals $name slow [macro_clock_pins]] {
    if {abs($mean - $time - $macro_clock_lead) > $macro_lead_window} {
      error [format "cts: %s is reached %.1f ps ahead of the registers, not %s" $pin [expr {$mean - $time}] $macro_clock_lead]
    }
  }
  dict for {pin time} [clock_arrivals $name slow [block_clock_pins]] {
    set target [block_lead_target [get_pins $pin]]
    if {abs($mean - $time - $target) > $block_lead_window} {
      error [format "cts: %s is reached %.1f ps ahead of the registers, not %.1f" $pin [expr {$mean - $time}] $target]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# port budgets against the tree
# The old port delays go first, or the first line that times a port against
# one clock would oust its delay against the other.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the partitions' budgets at their pins, where the level has partitions
if {[file exists $::env(DESIGN_DIR)/budgets.tcl]} {
  source $::env(DESIGN_DIR)/budgets.tcl
  partition_input_budgets max
}
repair_setup_estimated $setup_margin
repair_hold_estimated $tree_hold_margin $hold_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
check_constraints cts
check_macros
check_supplies
report_cts -out_file $reports/cts_tree.txt
report_stage cts

write_db $results/cts.odb
write_def $results/cts.def
write_verilog -remove_cells [list $tap_master] $results/cts.v
