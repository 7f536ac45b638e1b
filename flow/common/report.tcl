# hold repair
# Only the ends that miss the margin are padded, since without that one
# repair padded 1,283 ends for eight that missed by up to 1.6 ps. The kit's
# delay cells fall under the barred *xp* names, and hold repair alone takes
# them, so that setup repair never slows a path with one.
proc repair_hold {margin setup_margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $setup_margin
  set_dont_use [get_lib_cells $::hold_cells]
}

# hold repair on estimated wires
# The ends in routed_hold_only are left to the ECO, which pads them on the
# routed wires, where the estimates' error does not turn into padding that
# setup then pays for.
# Setup repair may change the clock tree a little and then pad the hold that
# this breaks, which on the slices is the same padding on estimated wires,
# so those ends are left out of it too.
proc repair_setup_estimated {setup_margin} {
  if {[info exists ::routed_hold_only]} {
    set pins [get_pins $::routed_hold_only]
    set_false_path -hold -to $pins
  }
  repair_timing -setup -setup_margin $setup_margin
  if {[info exists ::routed_hold_only]} {
    unset_path_exceptions -hold -to $pins
  }
}

proc repair_hold_estimated {margin setup_margin} {
  if {[info exists ::routed_hold_only]} {
    set pins [get_pins $::routed_hold_only]
    set_false_path -hold -to $pins
  }
  repair_hold $margin $setup_margin
  if {[info exists ::routed_hold_only]} {
    unset_path_exceptions -hold -to $pins
  }
}

# arrival at each clock pin of a clock, midway between early and late
proc clock_arrivals {clock scene pins} {
  set found {}
  set head "($clock ^) r "
  foreach pin $pins {
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Blocks named in clock_tree_blocks are clocked ahead of the registers by
# the insertion delay of their own trees.
proc tree_block {inst} {
  expr {[$inst isBlock] && [info exists ::clock_tree_blocks]
    && [[$inst getMaster] getName] in $::clock_tree_blocks}
}

# insertion delay behind a block's clock pin, as the block's view of the scene
# gives it (max_clock_tree_path of the rising edge), at the pin's slew
proc view_insertion {pin scene} {
  set iterm [sta::sta_to_db_pin $pin]
  set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $scene]
  if {![dict exists $::view_tables $key]} {
    lassign $key master name
    set files [dict get {slow LIBERTY_FILES fast FAST_LIBERTY_FILES} $scene]
    foreach liberty $::env($files) {
      if {[string match *.gz $liberty]} {
        continue
      }
      set stream [open $liberty]
      set text [read $stream]
      close $stream
      set at [string first "cell (\"$master\")" $text]
      if {$at < 0} {
        continue
      }
      set at [string first "max_clock_tree_path" $text [string first "pin(\"$name\")" $text $at]]
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text - template values
      regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text - index
      dict set ::view_tables $key [list [split $index ,] [split $values ,]]
      break
    }
  }
  lassign [dict get $::view_tables $key] index values
  set slew [get_property $pin slew_max_rise]
  set last [expr {[llength $index] - 1}]
  for {set point 1} {$point < $last && [lindex $index $point] < $slew} {incr point} {}
  set low [lindex $index [expr {$point - 1}]]
  set high [lindex $index $point]
  set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
  expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}
}
set view_tables {}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && ![tree_block $inst]} {
      lappend pins {*}[instance_clock_pins $inst]
    }
  }
  return $pins
}

proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[tree_block $inst]} {
      lappend pins {*}[instance_clock_pins $inst]
    }
  }
  return $pins
}

proc instance_clock_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc register_mean {clock} {
  mean [dict values [clock_arrivals [get_name $clock] slow [register_clock_pins $clock]]]
}

proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
  }
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# tree net nearest to a place among those that lead the registers by lead to
# twice the window more; where the tree's levels step past that band, as a
# tree changed by a few sinks may, the band widens in steps of the window
proc tree_feed {clock lead window x y} {
  set latest [expr {[register_mean [get_clocks $clock]] - $lead}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set output [$inst findITerm Y]
    if {![string match clkbuf* $name] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set times [clock_arrivals $clock slow [get_pins $name/Y]]
    if {[dict size $times] == 0} {
      continue
    }
    lappend candidates [list $output [lindex [dict values $times] 0]]
  }
  for {set band 2} {$band <= 6} {incr band} {
    set best {}
    foreach candidate $candidates {
      lassign $candidate output time
      if {$time > $latest || $time < $latest - $band * $window} {
        continue
      }
      lassign [place_of $output] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [$output getNet]
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  error "cts: no net of the $clock tree leads its registers by $lead ps"
}

# clock pins of the registers behind some input ports, through buffers
proc port_register_clock_pins {ports} {
  set block [ord::get_db_block]
  set masters [lsort -unique [lmap cell [all_registers -cells] {get_property $cell ref_name}]]
  set found {}
  set nets [lmap port [get_ports $ports] {[$block findBTerm [get_full_name $port]] getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $masters} {
        dict set found [$inst getName] $inst
      } elseif {[get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set pins {}
  foreach inst [dict values $found] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta_pin $iterm]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# output net of the first buffer behind a clock's source net, the root of
# its tree
proc root_output {net} {
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {[$iterm isInputSignal] && $cell ne "" && [get_property $cell is_buffer]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# lead of a block's clock pin ahead of the registers that its view asks for,
# less the block's offset (block_lead_offsets by instance, else
# block_lead_offset)
proc block_lead_target {pin} {
  set offset $::block_lead_offset
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[info exists ::block_lead_offsets] && [dict exists $::block_lead_offsets $inst]} {
    set offset [dict get $::block_lead_offsets $inst]
  }
  expr {[view_insertion $pin slow] - $offset}
}

# one buffer more ahead of a clock pin, placed beside its cell; returns the
# new buffer's input
set delay_buffers {}
proc delay_ahead {iterm name {cell ""}} {
  if {$cell eq ""} {
    set cell $::clock_delay_buffer
  }
  unset_dont_use [get_lib_cells */$cell]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
    -location [place_of $iterm] -buffer_name $name -net_name $name]
  if {[lsearch -exact [lmap pattern $::env(DONT_USE_CELLS) {string match $pattern $cell}] 1] >= 0} {
    set_dont_use [get_lib_cells */$cell]
  }
  lappend ::delay_buffers $buffer
  [[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A
}

# A delay chain whose stages stand some way apart has a share of wire delay,
# which changes little between the corners, while a buffer's delay at SS is
# about 1.5 to 1.8 times that at FF. Each new stage of such a chain is moved
# to alternate between the chain's first place and one spacing (um) towards
# the middle of the core, so that each stage drives one hop of that length.
proc space_chain_stage {iterm first_place stage spacing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign $first_place x y
  set middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
  set dx [expr {$x < $middle ? $spacing : -$spacing}]
  if {$stage % 2 == 1} {
    set x [expr {$x + $dx}]
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  $inst setLocation [expr {[$block micronsToDbu $x] - [$master getWidth] / 2}] [expr {[$block micronsToDbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# input of the first buffer behind a clock's source that is no delay buffer,
# on the way to a pin
proc tree_root {clock iterm} {
  set port_net [[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]]
  set port_net [$port_net getNet]
  while {[$iterm getNet] ne $port_net} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      break
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [sta::is_clock [sta_pin $input]]} {
        set iterm $input
      }
    }
  }
  return $iterm
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc worst_slack {paths} {
  tcl::mathfunc::min inf {*}[lmap path $paths {get_property $path slack}]
}

proc negative_sum {paths} {
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + min(0.0, [get_property $path slack])}]
  }
  return $sum
}

# summary of a stage: cells, slack at each scene, and the clock tree
proc report_stage {stage} {
  set lines {}
  set block [ord::get_db_block]

  set cells 0
  set physical 0
  set hold_buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      incr physical
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[regexp {^(macro_|block_)?clkbuf|^clk_.*_delay} [$inst getName]]} {
      incr clock_buffers
    }
  }
  sta::with_output_to_variable area {report_design_area}
  lappend lines [format "%-22s %s" stage $stage]
  lappend lines [format "%-22s %d, with %d clock and %d hold buffers, and %d taps and fillers" cells $cells $clock_buffers $hold_buffers $physical]
  lappend lines [format "%-22s %s" area [string trim $area]]

  foreach scene $::scenes {
    set setup [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst_setup [worst_slack [find_timing_paths -path_delay max -scenes $scene]]
    set worst_hold [worst_slack [find_timing_paths -path_delay min -scenes $scene]]
    lappend lines [format "%-22s WNS %7.1f ps  TNS %9.1f ps  %d endpoints fail" "setup $scene" $worst_setup [negative_sum $setup] [llength $setup]]
    lappend lines [format "%-22s WNS %7.1f ps  TNS %9.1f ps  %d endpoints fail" "hold $scene" $worst_hold [negative_sum $hold] [llength $hold]]
  }

  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      continue
    }
    set name [get_name $clock]
    set registers [register_clock_pins $clock]
    set macros [macro_clock_pins]
    set blocks [block_clock_pins]
    set slew 0.0
    foreach pin [concat $registers $macros $blocks] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    foreach scene $::scenes {
      set times [dict values [clock_arrivals $name $scene $registers]]
      set average [mean $times]
      set line [format "%-22s mean %6.1f ps  range %6.1f to %6.1f ps  skew %5.1f ps" "insertion $name $scene" \
        $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      lappend lines $line
      set leads [lmap time [dict values [clock_arrivals $name $scene $macros]] {expr {$average - $time}}]
      if {[llength $leads] > 0} {
        lappend lines [format "%-22s %d pins  %5.1f to %5.1f ps ahead of the registers' mean" "macros $name $scene" \
          [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }
      dict for {pin time} [clock_arrivals $name $scene $blocks] {
        lappend lines [format "%-22s at %6.1f ps, %5.1f ps ahead of the registers' mean, view %5.1f ps" "block $pin $scene" \
          $time [expr {$average - $time}] [view_insertion [get_pins $pin] $scene]]
      }
    }
    lappend lines [format "%-22s %5.1f ps at the slow corner" "clock pin slew $name" $slew]
  }

  set summary $::reports/${stage}_summary.txt
  set stream [open $summary w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]

  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $::reports/${stage}_setup.txt
  foreach scene $::scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 20 > $::reports/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.txt
}
