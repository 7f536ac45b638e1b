source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
source $::env(ECO_SETTINGS)
read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set_wire_rc -clock -layer $clock_wire_layer
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# places before the change
remove_fillers
set places {}
set statuses {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $places]

# pins of every net and the place and size of every cell, to find the
# routes that a change breaks
proc layout_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set state net:[$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state cell:[$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

# wires of the nets whose pins changed, moved or were resized since a state
proc unroute_changed {state} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set key net:[$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $state $key] || [dict get $state $key] ne $pins} {
      dict set nets [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    set key cell:[$inst getName]
    if {![dict exists $state $key]
        || [dict get $state $key] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict keys $nets]
}

set start_state [layout_state]
global_route -start_incremental

# The database keeps the brackets of a register's name escaped, as the
# netlists' readers expect them.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

# net of a patch reference: new:NET, pin:INSTANCE/PIN or port:PORT
set pin_nets 0
proc patch_net {reference {master ""}} {
  set block [ord::get_db_block]
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set name [string range $reference [expr {$colon + 1}] end]
  switch $kind {
    new {
      set net [$block findNet eco_$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
      }
      return $net
    }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for $reference"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_pin_[incr ::pin_nets]]
        $iterm connect $net
      }
      return $net
    }
    port {
      foreach {pattern pin} [dict get $::eco_port_pins $name] {
        if {[string match $pattern $master]} {
          return [patch_net pin:$pin]
        }
      }
      error "eco: no pin given for port $name at a $master"
    }
  }
  error "eco: reference $reference"
}

# new registers, as scan flops where they are flops
set new_registers {}
set new_gates {}
foreach entry $eco_registers {
  lassign $entry name master
  if {[dict exists $scan_twins $master]} {
    set master [dict get $scan_twins $master]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {[string match ICG* $master]} {
    lappend new_gates $inst
  } else {
    lappend new_registers $inst
  }
}

# cells of the new cones
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master
  lappend new_cells [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
}
foreach entry $eco_cells inst $new_cells {
  lassign $entry name master connections
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference $master]
  }
}
foreach entry $eco_register_outputs {
  lassign $entry name pin reference
  [[$block findInst [db_name $name]] findITerm $pin] connect [patch_net $reference]
}

# end points onto the new cones
foreach entry $eco_end_points {
  lassign $entry name pin reference
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no end point $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference [[$inst getMaster] getName]]
}

# scan pins of the new flops, each SI on its own QN until stitched
foreach inst $new_registers {
  [$inst findITerm SE] connect [patch_net port:scan_en [[$inst getMaster] getName]]
  [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}
global_connect
puts "eco: [llength $new_registers] flops, [llength $new_gates] clock gates and [llength $new_cells] cells added, [llength $eco_end_points] end points moved"

# dead cells swept
proc loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [loaded $net]} {
          set used 1
        }
      }
    }
    if {$outputs > 0 && !$used} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [llength $removed] dead cells and $empty empty nets removed"

# new cells placed
# Each starts at the mean place of the cells that its nets reach, taken over
# a few rounds so that cells among new cells settle too. Clock and enable
# nets with many pins pull toward nothing and are left out.
set movable [concat $new_registers $new_gates $new_cells]
set moving {}
foreach inst $movable {
  dict set moving [$inst getName] {}
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  set next {}
  foreach inst $movable {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $moving $other_name]} {
          set place [dict get $moving $other_name]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [center_of $other_inst]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $name [dict get $moving $name]
    }
  }
  set moving $next
}
set core [$block getCoreArea]
set unplaced 0
foreach inst $movable {
  set place [dict get $moving [$inst getName]]
  if {$place eq {}} {
    incr unplaced
    set place [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int([lindex $place 0] - [$master getWidth] / 2)}] [expr {int([lindex $place 1] - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
puts "eco: $unplaced new cells without a placed neighbour, started at the core's middle"
foreach inst $movable {
  if {[dict get $moving [$inst getName]] eq {}} {
    puts "eco:   [$inst getName] [[$inst getMaster] getName]"
  }
}

proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::places $name] && ![$inst isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::statuses $name]} {
      $inst setPlacementStatus [dict get $::statuses $name]
    }
  }
}
# From their mean places the new cells are spread by the placer over the
# room between the held start cells, with routes in view, and legalized.
lock_start_cells
global_placement -incremental -density $eco_place_density -routability_driven
detailed_placement -report_file_name $reports/eco_place.json
release_start_cells
check_placement

# New flops outside the new gates take the clock net of the nearest start
# flop, since the reference pin's net may lie far from them.
set start_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_twins]} {
    lappend start_flops $inst
  }
}
foreach inst $new_registers {
  set clock_pin [$inst findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set best {}
  foreach other $start_flops {
    set length [distance [center_of $other] [center_of $inst]]
    if {$best eq {} || $length < $best_length} {
      set best $other
      set best_length $length
    }
  }
  $clock_pin disconnect
  $clock_pin connect [[$best findITerm CLK] getNet]
  puts "eco: [$inst getName] clocked beside [$best getName]"
}

# trees of the new clock gates
estimate_parasitics -placement
set start_pins {}
foreach pin [register_clock_pins [get_clocks clk_core]] {
  if {[dict exists $places [[sta::sta_to_db_inst [$pin instance]] getName]]} {
    lappend start_pins $pin
  }
}
puts [format "eco: start registers reached after %.1f ps on average before the new trees" \
  [mean [dict values [clock_arrivals clk_core slow $start_pins]]]]
foreach gate $new_gates {
  set net [[$gate findITerm GCLK] getNet]
  clock_tree_synthesis -clk_nets [$net getName] {*}$eco_cts_arguments
}
lock_start_cells
detailed_placement
release_start_cells
estimate_parasitics -placement

# The reference pin hangs a new gate on a leaf of the tree, and the gate's
# own tree then reaches its registers late. The gate's clock pin moves up
# the tree to the last net on which its registers are reached in time. The
# gate then stands beside that net's driver, so that the long wire to its
# registers loads the gate and not the start tree's net, and takes the size
# that brings its registers nearest their aim, the start registers' mean
# plus the target. Delay buffers ahead of it, the last one sized, make up
# what is left.
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc gate_lateness {gate_pins} {
  expr {[mean [dict values [clock_arrivals clk_core slow $gate_pins]]]
    - [mean [dict values [clock_arrivals clk_core slow $::start_pins]]]}
}
foreach gate $new_gates {
  set gate_pins {}
  foreach inst $new_registers {
    if {[gate_of [$inst findITerm CLK]] eq [$gate getName]} {
      lappend gate_pins [sta_pin [$inst findITerm CLK]]
    }
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set late [expr {[gate_lateness $gate_pins] - $eco_clock_target}]
  puts [format "eco: registers of %s reached %.1f ps after their aim on %s" [$gate getName] $late [$net getName]]
  while {$late > $eco_clock_window} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "eco: no net up the tree reaches the registers of [$gate getName] in time"
    }
    set net [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set late [expr {[gate_lateness $gate_pins] - $eco_clock_target}]
    puts [format "eco: registers of %s reached %.1f ps after their aim on %s" [$gate getName] $late [$net getName]]
  }
  set driver [[$net getFirstOutput] getInst]
  $gate setLocation {*}[$driver getLocation]
  set best_gate [$gate getMaster]
  set best_late {}
  foreach cell $eco_clock_gate_cells {
    $gate swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [expr {[gate_lateness $gate_pins] - $eco_clock_target}]
    puts [format "eco:   %s %.1f ps" $cell $trial]
    if {$best_late eq {} || abs($trial) < abs($best_late)} {
      set best_gate [$gate getMaster]
      set best_late $trial
    }
  }
  $gate swapMaster $best_gate
  estimate_parasitics -placement
  set late $best_late
  set delays {}
  set pin $clock_pin
  while {$late < -$eco_clock_window && [llength $delays] < $eco_clock_delays} {
    set pin [delay_ahead $pin eco_clock_delay]
    lappend delays [$pin getInst]
    estimate_parasitics -placement
    set late [expr {[gate_lateness $gate_pins] - $eco_clock_target}]
  }
  if {[llength $delays] > 0} {
    set inst [lindex $delays end]
    set best [$inst getMaster]
    set best_late $late
    foreach cell $eco_clock_trim_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[gate_lateness $gate_pins] - $eco_clock_target}]
      puts [format "eco:   %s %.1f ps" $cell $trial]
      if {abs($trial) < abs($best_late)} {
        set best [$inst getMaster]
        set best_late $trial
      }
    }
    $inst swapMaster $best
    estimate_parasitics -placement
    set late $best_late
  }
  puts [format "eco: registers of %s reached %.1f ps after their aim, on %s behind %d delay buffers" \
    [$gate getName] $late [$net getName] [llength $delays]]
}
puts [format "eco: start registers reached after %.1f ps on average with the new trees" \
  [mean [dict values [clock_arrivals clk_core slow $start_pins]]]]

# new flops into the chains
# Each chain is traced from its scan input, through the buffers, inverter
# pairs and delay cells of its links. The new flops are ordered along
# a Hilbert curve over the core and split into as many runs as there are
# chains, and each run goes into the link of its chain where it adds the
# least wire.
proc scan_successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(HB|BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successor [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set links {}
    set seen {}
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        break
      }
      set iterm [lindex $next 0]
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        error "eco: chain $index loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend links $iterm
      set net [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[llength $links] == 0 || [llength [scan_successor $net]] != 0} {
      error "eco: chain $index does not run from its scan input to one end"
    }
    dict set chains $index $links
  }
  return $chains
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set chains [trace_chains]
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set size 1
while {$size * $row_height < max([$die dx], [$die dy])} {
  set size [expr {$size * 2}]
}
set keyed {}
foreach inst $new_registers {
  lassign [center_of $inst] x y
  lappend keyed [list [hilbert_index $size [expr {int($y) / $row_height}] [expr {int([$die xMax] - $x) / $row_height}]] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set count [dict size $chains]
set total [llength $ordered]
set piece 0
dict for {index links} $chains {
  set run [lrange $ordered [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
  incr piece
  if {[llength $run] == 0} {
    continue
  }
  set first [center_of [lindex $run 0]]
  set last [center_of [lindex $run end]]
  set best {}
  foreach previous [concat [list {}] [lrange $links 0 end-1]] iterm $links {
    set from [expr {$previous eq {} ? [center_of [$iterm getInst]] : [center_of [$previous getInst]]}]
    set cost [expr {[distance $from $first] + [distance $last [center_of [$iterm getInst]]]}]
    if {$best eq {} || $cost < $best_cost} {
      set best $iterm
      set best_cost $cost
    }
  }
  set link_net [$best getNet]
  $best disconnect
  set net $link_net
  foreach inst $run {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $best connect $net
  puts [format "eco: chain %d takes %d new flops ahead of %s, %.1f um of link" $index [llength $run] \
    [[$best getInst] getName] [microns [expr {int($best_cost)}]]]
}

# chain report of the changed partition
set table {}
dict for {index links} [trace_chains] {
  set wire 0
  set previous {}
  foreach iterm $links {
    set place [center_of [$iterm getInst]]
    if {$previous ne {}} {
      set wire [expr {$wire + [distance $previous $place]}]
    }
    set previous $place
  }
  lappend table [format "%5d  %-8s  %6d  %8.1f  %s  %s" $index clk_core [llength $links] [microns [expr {int($wire)}]] \
    [[[lindex $links 0] getInst] getName] [[[lindex $links end] getInst] getName]]
}
set stream [open $reports/stitch_chains.txt w]
puts $stream [format "%5s  %-8s  %6s  %8s  %s  %s" chain clock flops wire_um first last]
puts $stream [join $table \n]
close $stream
puts [join $table \n]

# The repairs size and move new cells alone, so that every start cell, the
# clock tree and the port buffers among them, keeps its size and place. The
# hold on the cells stays on through the routing and ECO stages that follow.
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isBlock]} {
    $inst setDoNotTouch 1
    incr held
  }
}

puts "eco: $held start cells held"


# repair of the changed logic on the placement
repair_design
repair_timing -setup -setup_margin $setup_margin
lock_start_cells
detailed_placement
release_start_cells
check_placement
set rerouted [unroute_changed $start_state]
global_route -end_incremental
global_connect

# repair on the global routes
estimate_parasitics -global_routing
set routed_state [layout_state]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $routed_hold_margin $hold_setup_margin

# The setup repair pads hold where a move costs hold slack, on estimates
# that read the clock tree slow, and puts buffers between ports and their
# registers, on the paths that the partition's budgets time. Those buffers
# come out again. The ECO stage on the routed database pads what then truly
# misses hold.
proc port_path_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      lappend found $inst {*}[port_path_buffers [[$inst findITerm Y] getNet] in]
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      lappend found $inst {*}[port_path_buffers [[$inst findITerm A] getNet] out]
    }
  }
  return $found
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach inst [port_path_buffers $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]] {
    if {[dict exists $places [$inst getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set load [$iterm getInst]
        set held_load [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held_load
      }
    }
    foreach bpin [$output_net getBTerms] {
      error "eco: a new buffer drives port [$bpin getName]"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr port_buffers
  }
}
puts "eco: $port_buffers new buffers taken off the paths between ports and registers"
lock_start_cells
detailed_placement
release_start_cells
check_placement
set rerouted [lsort -unique [concat $rerouted [unroute_changed $routed_state]]]
global_route -end_incremental
global_connect
puts "eco: [llength $rerouted] nets routed again"

# figures of the change
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set stream [open $reports/eco_change.txt w]
puts $stream "cells at the start   $start_cells"
puts $stream "cells added          $added"
puts $stream "cells removed        [llength $removed]"
puts $stream "start cells moved    $moved"
puts $stream "nets routed again    [llength $rerouted]"
close $stream

estimate_parasitics -global_routing
check_constraints grt
check_macros
check_supplies
report_stage grt

write_db $results/grt.odb
write_def $results/grt.def
