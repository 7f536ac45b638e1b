source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer

# a buffer behind every input port, where sign-off wants one before logic
buffer_ports -inputs
detailed_placement

# macro clock pins off the clock nets
# The tree builder would balance the macros with the registers. Their clock
# pins are taken off here and hung on an early branch once the tree stands,
# so that the 50 ps of hold at every macro input needs few buffers.
set block [ord::get_db_block]
set source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set source_nets [[$block findBTerm [get_full_name $source]] getNet] [get_name $clock]
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $source_nets $net]} {
      dict lappend macro_pins [$inst getName] [list [[$iterm getMTerm] getName] $net]
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $macro_pins] macros off the clock nets"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# early branch for the macros
# The macros of each clock get a tree of their own, fed from the output of
# the root buffer of the register tree, so that the registers' branches see
# no added load but for one pin near the middle.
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
  puts "cts: $count macro clock pins of $clock on [$macro_net getName], fed from [$feed getName]"
  incr branch
}
estimate_parasitics -placement

# lead of the early branch
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean [dict values [clock_arrivals $name slow [register_clock_pins $clock]]]]
  dict for {pin time} [clock_arrivals $name slow [macro_clock_pins]] {
    if {abs($mean - $time - $macro_clock_lead) > $macro_lead_window} {
      error [format "cts: %s is reached %.1f ps ahead of the registers, not %s" $pin [expr {$mean - $time}] $macro_clock_lead]
    }
  }
}
detailed_placement
estimate_parasitics -placement

# port budgets against the tree
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
