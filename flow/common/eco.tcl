source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
# The first pass (stage eco) mends the routed database. Its own routing
# moves wires that it did not touch: on run 39's first layout the router
# took 1,034 slice nets up to 53 um shorter, and a slice of u_part0 came
# back 15 ps faster at FF than the repair had timed it. The top therefore
# runs the script again on the first pass's routes (stage eco_hold, with
# final_from eco_hold), where only the last hold pass runs, followed by
# the SLVT step for the paths that its padding took under the margin.
set stage $::env(STAGE)
set first_pass [expr {$stage eq "eco"}]
read_db $results/[expr {$first_pass ? "route" : "eco"}].odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set block [ord::get_db_block]

# timing on the routed wires, as sign-off extracts them
source $::env(COMMON_DIR)/extract.tcl
set routed_from [expr {$first_pass ? "route" : "eco"}]
extract_as_signoff $results/$routed_from.def $results/${stage}_routed.spef $scenes

# port delays measured on the routed wires
# The constraints count the port delays from the mean clock arrival at the
# registers as they are read, which above was before extraction. Read so,
# the top's reference for clk_core came 5.5 ps before sign-off's at FF and
# the partition's 2.4 ps after it, so that repair padded the top's inputs
# for hold that sign-off does not ask and left the partition's inputs short
# of their margin (run 38's layout). The port delays are read again here.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
source $::env(COMMON_DIR)/constraints.tcl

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

# clock buffers in the chain that drives a block's clock pin alone
proc own_clock_buffers {iterm} {
  set found {}
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
      break
    }
    set cell [lindex [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      break
    }
    lappend found [$driver getInst]
    set iterm [[$driver getInst] findITerm A]
  }
  return $found
}

proc resize_held {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

set trimmed {}
set stock_sizes {}

# trees aligned again on the routed wires
# Routing moves the blocks' branch and the registers' tree apart by up to
# some 20 ps, and clk_axi from clk_core alike. Delay buffers ahead of the
# registers' tree bring every block up to its lead, and then delay buffers
# of each block's own, beside its clock pin, bring it back within half a
# buffer's step. Each stands beside the cell that it drives, so its own nets
# are taken without parasitics until they are routed.
if {$first_pass && [info exists clock_tree_blocks]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [get_pins [dict keys [clock_arrivals $name slow [block_clock_pins]]]]
    if {[llength $pins] == 0} {
      continue
    }
    set register_root [tree_root $clock [sta::sta_to_db_pin [lindex [register_clock_pins $clock] 0]]]
    for {set count 0} {$count < $clock_delay_buffers} {incr count} {
      set shortfall [tcl::mathfunc::max {*}[lmap pin $pins {expr {[block_lead_target $pin] - [block_lead $clock $pin]}}]]
      if {$shortfall <= $clock_delay_step / 2.0} {
        break
      }
      set register_root [delay_ahead $register_root ${name}_tree_delay]
    }
    puts [format "eco: registers of %s delayed by %d buffers, the blocks' largest shortfall %.1f ps" $name $count $shortfall]

    foreach pin $pins {
      set target [block_lead_target $pin]
      set added 0
      while 1 {
        # trim by size
        # A delay buffer moves the lead by some 16 ps. The buffers that drive
        # the block's clock pin alone take the size, their own or a slower
        # one, that leaves the lead nearest its target.
        set error [expr {[block_lead $clock $pin] - $target}]
        foreach inst [own_clock_buffers [sta::sta_to_db_pin $pin]] {
          if {![dict exists $stock_sizes [$inst getName]]} {
            dict set stock_sizes [$inst getName] [[$inst getMaster] getName]
          }
          set best [$inst getMaster]
          set best_error $error
          set sizes [list [dict get $stock_sizes [$inst getName]] {*}$clock_trim_buffers]
          if {[info exists block_delay_cells]} {
            lappend sizes {*}$block_delay_cells
          }
          foreach cell [lsort -unique $sizes] {
            resize_held $inst [[ord::get_db] findMaster $cell]
            set trial [expr {[block_lead $clock $pin] - $target}]
            if {abs($trial) < abs($best_error)} {
              set best [$inst getMaster]
              set best_error $trial
            }
          }
          resize_held $inst $best
          if {[$best getName] ne [dict get $stock_sizes [$inst getName]]} {
            lappend trimmed [$inst getName]
          }
          set error $best_error
        }
        if {$error <= $clock_delay_step / 2.0 || $added == $clock_delay_buffers} {
          break
        }
        delay_ahead [sta::sta_to_db_pin $pin] ${name}_block_delay
        set_dont_touch [lindex $delay_buffers end]
        incr added
      }
      puts [format "eco: %s %.1f ps ahead of the registers, %.1f off its lead, %d delay buffers added" \
        [get_full_name $pin] [block_lead $clock $pin] $error $added]
    }
  }
}
# early branches held under their limit on the routed wires
# A branch that leads the registers by more than early_register_limit gets
# a delay buffer ahead of it, and the cells ahead of the branch then take
# the size, of the buffers and the kit's delay cells, that leaves the lead
# nearest the target without passing the limit. A branch within its limit
# is left as the tree stage built it.
if {$first_pass && [info exists early_register_limit]} {
  foreach {group ports} $early_register_ports {
    set branch [$block findInst ${group}_clkbuf]
    if {$branch eq "NULL"} {
      foreach inst [$block getInsts] {
        if {[string match ${group}_clkbuf* [$inst getName]]} {
          set branch $inst
        }
      }
    }
    if {$branch eq "NULL"} {
      error "eco: no early branch of $group"
    }
    set clock [get_clocks clk_core]
    set loads [lmap iterm [port_register_clock_pins $ports] {sta_pin $iterm}]
    set group_lead [expr {[register_mean $clock] - [mean [dict values [clock_arrivals clk_core slow $loads]]]}]
    if {$group_lead <= $early_register_limit} {
      puts [format "eco: %s registers %.1f ps ahead of the registers at SS, within the limit" $group $group_lead]
      continue
    }
    delay_ahead [$branch findITerm A] clk_core_${group}_delay
    set_dont_touch [lindex $delay_buffers end]
    set chain [own_clock_buffers [$branch findITerm A]]
    foreach inst $chain {
      if {![dict exists $stock_sizes [$inst getName]]} {
        dict set stock_sizes [$inst getName] [[$inst getMaster] getName]
      }
      set best [$inst getMaster]
      set best_lead [expr {[register_mean $clock] - [mean [dict values [clock_arrivals clk_core slow $loads]]]}]
      foreach cell [lsort -unique [list [dict get $stock_sizes [$inst getName]] $clock_delay_buffer {*}$clock_trim_buffers {*}$early_delay_cells]] {
        resize_held $inst [[ord::get_db] findMaster $cell]
        set trial [expr {[register_mean $clock] - [mean [dict values [clock_arrivals clk_core slow $loads]]]}]
        if {$trial <= $early_register_limit && ($best_lead > $early_register_limit
            || abs($trial - $early_register_lead) < abs($best_lead - $early_register_lead))} {
          set best [$inst getMaster]
          set best_lead $trial
        }
      }
      resize_held $inst $best
      lappend trimmed [$inst getName]
      set group_lead $best_lead
    }
    puts [format "eco: %s registers %.1f ps ahead of the registers at SS" $group $group_lead]
  }
}

if {$first_pass && [info exists clock_alignments]} {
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
# Hold is repaired against the maximum budgets in full, and the flow's
# margin on them comes back for the SLVT step.
if {[file exists $::env(DESIGN_DIR)/budgets.tcl]} {
  source $::env(DESIGN_DIR)/budgets.tcl
  if {[info exists partition_max_margin]} {
    set max_margin $partition_max_margin
    unset partition_max_margin
  }
  # The second pass pads hold alone: there a hold miss at a partition pin
  # outweighs the pin's maximum budget, which the boundary check then
  # reports.
  if {$first_pass} {
    partition_input_budgets max
  }
  partition_input_budgets min
}
# outputs held longer for this repair alone
if {[info exists eco_output_hold]} {
  source $::env(SDC_HELPER_DIR)/sdc.tcl
  foreach {clock ports delay} $eco_output_hold {
    set_output_delay {*}[at_mean_arrival $clock] -min $delay [get_ports $ports]
  }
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
if {$first_pass} {
  repair_hold $eco_hold_margin $eco_hold_setup_margin
}

# Hold is a must and setup room is not, so the ends that the pass above left
# for want of setup slack are padded in a second pass down to the last
# setup margin.
if {[info exists eco_hold_last_setup_margin]} {
  repair_hold $eco_hold_margin $eco_hold_last_setup_margin
}

# padding that the routed wires do not need
# Before routing, the estimates read some paths up to 60 ps shorter than
# the routed wires, and the smallest delay cell is some 12 ps at FF, so
# padding can leave a path well over its hold margin and short of setup. On
# each path that misses eco_unpad_setup_margin, a hold buffer is taken out
# where every path through it keeps the hold margin without it, and else
# takes the smallest delay cell that keeps the margin.
set unpadded_nets {}
if {$first_pass && [info exists eco_unpad_setup_margin]} {
  set removed {}
  set resized 0
  set sizes [lsort -command {apply {{a b} {expr {[lsearch $::hold_cells $a] - [lsearch $::hold_cells $b]}}}} $hold_cells]
  set paths [find_timing_paths -path_delay max -slack_max $eco_unpad_setup_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[get_property $inst ref_name] ni $hold_cells || [dict exists $removed $name] || [get_property $pin direction] ne "output"} {
        continue
      }
      set input [get_pins $name/A]
      set delay [expr {min([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise], \
        [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
      set db_inst [$block findInst $name]
      set at_port 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
          set at_port 1
        }
      }
      if {!$at_port && [get_property $pin slack_min] - $delay > $eco_hold_margin} {
        foreach iterm [$db_inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend unpadded_nets [[$iterm getNet] getName]
          }
        }
        dict set removed $name 1
        remove_buffers $name
        continue
      }
      set stock [$db_inst getMaster]
      foreach cell $sizes {
        if {$cell eq [$stock getName]} {
          break
        }
        $db_inst swapMaster [[ord::get_db] findMaster $cell]
        if {[get_property [get_pins $name/Y] slack_min] >= $eco_hold_margin} {
          lappend trimmed $name
          incr resized
          break
        }
        $db_inst swapMaster $stock
      }
    }
  }
  puts "eco: [dict size $removed] hold buffers taken out and $resized made smaller on [llength $paths] paths under $eco_unpad_setup_margin ps of setup"
}
# threshold voltage twins and the worst slacks at a cell's outputs
proc vt_twin {master} {
  if {[string match *_ASAP7_75t_L $master]} {
    return [string range $master 0 end-1]SL
  }
  return [string range $master 0 end-2]L
}

proc vt_swap {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc output_slacks {name} {
  set worst_setup inf
  set worst_hold inf
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "output"} {
      set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
      set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    }
  }
  list $worst_setup $worst_hold
}

# hold buffers traded for faster ones
# A kit's delay cell takes more at SS for each ps that it gives at FF than
# a buffer does, and the smallest one gives some 11 ps at FF, so a path
# padded for hold often keeps more hold than its margin and pays at SS.
# On each path short of hold_trade_setup_margin at SS, timed against the
# partitions' maximum budgets with the flow's margin, each hold buffer
# takes the master of hold_trade_cells, in its own threshold voltage, that
# leaves the path the most setup while every path through the buffer keeps
# the hold margin. Where it drives another hold buffer alone, the pair may
# become one: the second goes, and the first takes the master that keeps
# the margin less the second's delay at FF (and 1 ps for the wire), where
# that leaves more setup than the two trades; once the second ones are
# gone, each remaining one takes the master that the timing then allows.
# The moved cells' places are legalised and their nets routed again below.
proc cell_delay {name kind} {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  if {$kind eq "min"} {
    expr {min([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise], \
      [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}
  } else {
    expr {max([get_property $out arrival_max_rise] - [get_property $in arrival_max_rise], \
      [get_property $out arrival_max_fall] - [get_property $in arrival_max_fall])}
  }
}

proc hold_buffer_vt {inst} {
  if {![string match hold* [lindex [split [$inst getName] /] end]]
      || ![regexp {^(HB[1-4]xp67|BUFx[0-9f]+)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> base vt]} {
    return ""
  }
  return $vt
}

if {[info exists hold_trade_cells]} {
  if {[info exists max_margin]} {
    set partition_max_margin $max_margin
    partition_input_budgets max
    unset partition_max_margin
  }
  set traded 0
  set merged {}
  set merge_heads {}
  set gained 0.0
  set done {}
  set paths [find_timing_paths -path_delay max -slack_max $hold_trade_setup_margin -group_path_count 5000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL" || [dict exists $done $name] || $name in $trimmed} {
        continue
      }
      set vt [hold_buffer_vt $db_inst]
      if {$vt eq ""} {
        continue
      }
      dict set done $name 1
      # the hold buffer that this one drives alone, if any
      set next ""
      set loads [[[$db_inst findITerm Y] getNet] getITerms]
      if {[llength $loads] == 2} {
        foreach iterm $loads {
          set other [$iterm getInst]
          if {$other ne $db_inst && [$iterm isInputSignal] && [hold_buffer_vt $other] ne ""
              && ![dict exists $done [$other getName]] && [$other getName] ni $trimmed} {
            set next [$other getName]
          }
        }
      }
      if {$next ne ""} {
        set next_fast [cell_delay $next min]
        set next_slow [cell_delay $next max]
      }
      set stock [$db_inst getMaster]
      lassign [output_slacks $name] start_setup hold
      set best $stock
      set best_setup $start_setup
      set best_merge 0
      foreach cell [list [$stock getName] {*}$hold_trade_cells] {
        set master [[ord::get_db] findMaster [regsub {_S?L$} $cell _$vt]]
        if {$master eq "NULL"} {
          continue
        }
        vt_swap $db_inst [$master getName]
        lassign [output_slacks $name] setup hold
        if {$hold >= $eco_hold_margin && $setup > $best_setup + 0.1} {
          set best $master
          set best_setup $setup
          set best_merge 0
        }
        if {$next ne "" && $hold - $next_fast >= $eco_hold_margin + 1.0 && $setup + $next_slow > $best_setup + 0.1} {
          set best $master
          set best_setup [expr {$setup + $next_slow}]
          set best_merge 1
        }
      }
      vt_swap $db_inst [$best getName]
      if {$best_merge} {
        dict set done $next 1
        lappend merged $next
        lappend merge_heads $name
        foreach iterm [[$block findInst $next] getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend unpadded_nets [[$iterm getNet] getName]
          }
        }
      }
      if {$best_merge || [$best getName] ne [$stock getName]} {
        lappend trimmed $name
        incr traded
        set gained [expr {$gained + $best_setup - $start_setup}]
      }
    }
  }
  if {[llength $merged] > 0} {
    remove_buffers {*}$merged
  }
  # The merge chose on an estimate; with the second buffer gone, each
  # remaining one takes the master that the timing now allows.
  set retraded 0
  foreach name $merge_heads {
    set db_inst [$block findInst $name]
    set vt [hold_buffer_vt $db_inst]
    set stock [$db_inst getMaster]
    lassign [output_slacks $name] best_setup hold
    set best $stock
    foreach cell $hold_trade_cells {
      set master [[ord::get_db] findMaster [regsub {_S?L$} $cell _$vt]]
      if {$master eq "NULL"} {
        continue
      }
      vt_swap $db_inst [$master getName]
      lassign [output_slacks $name] setup hold
      if {$hold >= $eco_hold_margin && $setup > $best_setup + 0.1} {
        set best $master
        set best_setup $setup
      }
    }
    vt_swap $db_inst [$best getName]
    if {[$best getName] ne [$stock getName]} {
      incr retraded
    }
  }
  puts "eco: $retraded merged hold buffers traded again on the timing without their pair"
  puts [format "eco: %d hold buffers traded for faster ones, %d of them merged with the next, on %d paths under %s ps of setup, %.1f ps gained in all" \
    $traded [llength $merged] [llength $paths] $hold_trade_setup_margin $gained]
}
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
foreach name $unpadded_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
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

# threshold voltage by slack
# The swaps come after the incremental global route, since a cell that
# changes its master there has its nets routed anew: on run 39's first
# layout a slice of u_part0 came back 43 um shorter and 15 ps faster at FF
# than the repair had timed it, and missed hold. A twin has the same pins
# and outline, so the wires stay.
# Each logic cell on a path short of vt_setup_margin at SS takes its SLVT
# twin, which has the same footprint, in rounds from the worst path. Cells
# held against repair, such as the slices' repeaters, take it too, since
# neither their place nor their function changes. Where vt_hold_cells is
# set, the hold buffers take it too: the SLVT delay cell takes some 1.4 ps
# at FF and 5 ps at SS off a path. A cell
# whose twin leaves a path through it short of the hold margin goes back.
# The leakage recovery then gives every SLVT cell its LVT cell again where
# all paths through it keep the setup margin without the twin.
if {[info exists max_margin]} {
  set partition_max_margin $max_margin
  partition_input_budgets max
}
if {[info exists vt_setup_margin]} {
  set slvt {}
  for {set round 0} {$round < $vt_rounds} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $vt_setup_margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set db_inst [$block findInst $name]
        set master [[$db_inst getMaster] getName]
        if {[dict exists $slvt $name] || ![string match *_ASAP7_75t_L $master]
            || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $master]
            || ([string match HB* $master] && ![info exists vt_hold_cells])} {
          continue
        }
        if {[[ord::get_db] findMaster [vt_twin $master]] eq "NULL"} {
          continue
        }
        vt_swap $db_inst [vt_twin $master]
        if {[lindex [output_slacks $name] 1] < $eco_hold_margin} {
          vt_swap $db_inst $master
          continue
        }
        dict set slvt $name 1
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set found [dict size $slvt]
  foreach name [dict keys $slvt] {
    set db_inst [$block findInst $name]
    set twin [[$db_inst getMaster] getName]
    vt_swap $db_inst [vt_twin $twin]
    if {[lindex [output_slacks $name] 0] < $vt_setup_margin} {
      vt_swap $db_inst $twin
    } else {
      dict unset slvt $name
    }
  }
  puts "eco: $found cells took SLVT on paths under $vt_setup_margin ps of setup, [dict size $slvt] kept after leakage recovery"
}


filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
set stream [open $reports/${stage}_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
puts "eco: $markers markers"
if {$markers > 0} {
  error "eco: $markers markers left, see $reports/${stage}_drc.rpt"
}

check_macros
check_supplies

# written ahead of extraction, which drops the router's patches
write_db $results/$stage.odb
write_def $results/$stage.def

extract_as_signoff $results/$stage.def $results/$stage.spef $scenes
check_constraints $stage
report_stage $stage
