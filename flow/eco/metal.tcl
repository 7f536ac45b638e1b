source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
source $::env(ECO_SETTINGS)
read_db $::env(START_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
source $::env(ECO_PATCH)
set block [ord::get_db_block]

proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

# pins and places of the start, to find what the change touches
proc layout_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $state
}

proc placement_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

set start_nets [layout_state]
set start_places [placement_state]

# free spares
# A spare is free while its output is open. Its inputs are on its group's
# tie net, a flop's clock on the tree.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# the clock port behind a flop, through the tree's buffers, and through
# clock gates where asked
proc clock_source {iterm {through_gates 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $through_gates} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp $::eco_clock_buffers $master]} {
      return "gated:[$inst getName]"
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set net [$input getNet]
  }
  return ""
}

proc take_spare {master point {accept {}}} {
  set best ""
  foreach inst [dict get $::free $master] {
    if {$accept ne "" && ![{*}$accept $inst]} {
      continue
    }
    set length [distance [center $inst] $point]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "metal: no free $master left"
  }
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  return $best
}

proc on_clock {clock inst} {
  expr {[clock_source [$inst findITerm CLK]] eq $clock}
}

proc on_clock_tree {clock inst} {
  expr {[clock_source [$inst findITerm CLK] 1] eq $clock}
}

# places of the patch's inputs and outputs
set anchors {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: net [$net getName] has no driver"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

foreach entry $eco_inputs {
  lassign $entry wire kind name pin
  if {$kind eq "pin" && $name in $eco_registers} {
    continue
  }
  if {$kind eq "port"} {
    error "metal: input port $name as a patch input is not handled"
  }
  if {$kind eq "net"} {
    dict set anchors $wire [center [net_driver [find_net $name]]]
  } else {
    dict set anchors $wire [center [find_inst $name]]
  }
}
foreach entry $eco_outputs {
  lassign $entry wire name pin
  if {$name ni $eco_registers} {
    dict set anchors $wire [center [find_inst $name]]
  }
}

# new registers on spare flops of their clock, nearest to what they read and feed
set register_spares {}
foreach name $eco_registers {
  set points {}
  foreach entry $eco_inputs {
    lassign $entry wire kind source
    if {[dict exists $anchors $wire]} {
      lappend points [dict get $anchors $wire]
    }
  }
  set clock [dict get $eco_register_clocks $name]
  set inst [take_spare $eco_register_master [centroid $points] [list on_clock $clock]]
  dict set register_spares $name $inst
  puts "metal: $name on [$inst getName] at [um [lindex [center $inst] 0]] [um [lindex [center $inst] 1]]"
  foreach entry $eco_inputs {
    lassign $entry wire kind source
    if {$source eq $name} {
      dict set anchors $wire [center $inst]
    }
  }
  foreach entry $eco_outputs {
    lassign $entry wire end
    if {$end eq $name} {
      dict set anchors $wire [center $inst]
    }
  }
}

# gates of the patch on the nearest free spares of their kinds
# Each gate starts at the mean of the places that its nets reach and moves
# with its neighbours for a few rounds, then takes the nearest free spare,
# the gates with most fixed neighbours first.
set places {}
set neighbours {}
foreach entry $eco_cells {
  lassign $entry name master connections
  foreach {pin wire} $connections {
    dict lappend wire_cells $wire $name
  }
}
foreach entry $eco_cells {
  lassign $entry name master connections
  set fixed {}
  set moving {}
  foreach {pin wire} $connections {
    if {[dict exists $anchors $wire]} {
      lappend fixed [dict get $anchors $wire]
    }
    foreach other [dict get $wire_cells $wire] {
      if {$other ne $name} {
        lappend moving $other
      }
    }
  }
  dict set neighbours $name [list $fixed $moving]
  dict set places $name [expr {[llength $fixed] > 0 ? [centroid $fixed] : [centroid [dict values $anchors]]}]
}
for {set round 0} {$round < $eco_place_rounds} {incr round} {
  foreach entry $eco_cells {
    set name [lindex $entry 0]
    lassign [dict get $neighbours $name] fixed moving
    set points $fixed
    foreach other $moving {
      lappend points [dict get $places $other]
    }
    if {[llength $points] > 0} {
      dict set places $name [centroid $points]
    }
  }
}
set order [lsort -decreasing -command {apply {{a b} {
  expr {[llength [lindex [dict get $::neighbours $a] 0]] - [llength [lindex [dict get $::neighbours $b] 0]]}
}}} [lmap entry $eco_cells {lindex $entry 0}]]
set gate_spares {}
foreach name $order {
  set master [lindex [lsearch -inline -index 0 $eco_cells $name] 1]
  dict set gate_spares $name [take_spare $master [dict get $places $name]]
}

# connections
proc patch_net {wire} {
  set block [ord::get_db_block]
  set entry [lsearch -inline -index 0 $::eco_inputs $wire]
  if {$entry ne ""} {
    lassign $entry wire kind name pin
    if {$kind eq "net"} {
      return [find_net $name]
    }
    if {$kind eq "pin" && [dict exists $::register_spares $name]} {
      set iterm [[dict get $::register_spares $name] findITerm $pin]
    } else {
      set iterm [[find_inst $name] findITerm $pin]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_$wire]
      rewire $iterm $net
    }
    return $net
  }
  set net [$block findNet eco_$wire]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$wire]
  }
  return $net
}

global_route -start_incremental

# end points' routed nets first, before their pins move
foreach entry $eco_inputs {
  lassign $entry wire kind
  if {$kind eq "end_point"} {
    patch_net $wire
  }
}
# Spare gates and their tie nets are held against repair: the hold is lifted
# for the rewiring alone.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}

foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [dict get $gate_spares $name]
  foreach {pin wire} $connections {
    rewire [$inst findITerm $pin] [patch_net $wire]
  }
}
foreach entry $eco_outputs {
  lassign $entry wire name pin source
  if {[dict exists $register_spares $name]} {
    set iterm [[dict get $register_spares $name] findITerm $pin]
  } else {
    set iterm [[find_inst $name] findITerm $pin]
  }
  rewire $iterm [patch_net $source]
}

# new flops into the nearest link of a chain of their clock
# The flop goes between two neighbours of one chain, where it lengthens the
# chain's wire least: its SI takes the net of the later flop's SI, which
# then reads the new flop.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list flop $inst]
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        set input $other
      }
    }
    set net [$input getNet]
  }
  return ""
}

# wires of a net on the layers that the change must leave as they are
proc held_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in $::eco_held_layers} {
        return 1
      }
    }
  }
  return 0
}

set scan_links {}
foreach {name spare} $register_spares {
  set clock [dict get $eco_register_clocks $name]
  set point [center $spare]
  set best ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_register_master} {
      continue
    }
    if {[distance [center $inst] $point] > [ord::microns_to_dbu $eco_scan_reach]} {
      continue
    }
    if {![on_clock_tree $clock $inst]} {
      continue
    }
    set before [scan_driver [$inst findITerm SI]]
    if {[lindex $before 0] ne "flop" || [held_wires [[$inst findITerm SI] getNet]]} {
      continue
    }
    set previous [lindex $before 1]
    set added [expr {[distance [center $previous] $point] + [distance $point [center $inst]]
      - [distance [center $previous] [center $inst]]}]
    if {$best eq "" || $added < $best_added} {
      set best $inst
      set best_previous $previous
      set best_added $added
    }
  }
  if {$best eq ""} {
    error "metal: no chain link within $eco_scan_reach um of [$spare getName]"
  }
  set link_net [[$best findITerm SI] getNet]
  rewire [$best findITerm SI] [[$spare findITerm QN] getNet]
  rewire [$spare findITerm SI] $link_net
  rewire [$spare findITerm SE] [[$best findITerm SE] getNet]
  lappend scan_links [list [$spare getName] [$best_previous getName] [$best getName] [ord::dbu_to_microns $best_added]]
  puts "metal: [$spare getName] joins the chain between [$best_previous getName] and [$best getName], [um $best_added] um more wire"
}

# flops of each chain, traced back from its scan output
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc chain_flops {} {
  set members {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL" || ([llength [$net getBTerms]] > 0 && $step > 0)} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst isBlock]} {
        break
      } elseif {[[$inst getMaster] isSequential]} {
        set scan_input [$inst findITerm SI]
        if {$scan_input eq "NULL"} {
          break
        }
        dict set members [$inst getName] $chain
        set net [$scan_input getNet]
      } else {
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
        if {$input eq ""} {
          break
        }
        set net [$input getNet]
      }
    }
  }
  return $members
}

set chains [chain_flops]
set stream [open $::env(START_CHAINS)]
set chain_lines [split [string trimright [read $stream] \n] \n]
close $stream
foreach link $scan_links {
  lassign $link spare previous next added
  if {![dict exists $chains $spare]} {
    error "metal: $spare is on no chain"
  }
  set chain [dict get $chains $spare]
  set index [lsearch -regexp $chain_lines "^ *$chain "]
  if {$index < 0} {
    error "metal: chain $chain is not in the start's chain report"
  }
  lassign [regexp -all -inline {\S+} [lindex $chain_lines $index]] number clock flops wire first last
  set line [format "%5d  %-9s %5d  %8.1f  %s  %s" $number $clock [expr {$flops + 1}] [expr {$wire + $added}] $first $last]
  set chain_lines [lreplace $chain_lines $index $index $line]
  puts "metal: $spare on chain $chain, now [expr {$flops + 1}] flops"
}
set stream [open $reports/stitch_chains.txt w]
puts $stream [join $chain_lines \n]
close $stream

# ends of the change: the patched pins and the new flops' scan links
set patch_pins {}
foreach entry $eco_outputs {
  lassign $entry wire name pin source end
  if {[dict exists $register_spares $name]} {
    lappend patch_pins [[dict get $register_spares $name] getName]/$pin
  } else {
    lappend patch_pins [db_name $end]
  }
}
foreach link $scan_links {
  lassign $link spare previous next
  lappend patch_pins $spare/SI $next/SI
}

# Nets whose pins changed since the start are routed again, each time that
# their pins change.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set touched {}
set routed_pins {}
# The router moves the wires of neighbouring nets. Those within reach of the
# nets to route are held for the routing as special wires of their own
# shapes, which the router leaves in place.
proc hold_wires {nets} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::eco_hold_reach]
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      set x_min [expr {min($x_min, [$box xMin] - $reach)}]
      set y_min [expr {min($y_min, [$box yMin] - $reach)}]
      set x_max [expr {max($x_max, [$box xMax] + $reach)}]
      set y_max [expr {max($y_max, [$box yMax] + $reach)}]
    }
  }
  set held {}
  set shapes 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $nets} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "metal: [llength $held] nets held, [format %.1f [ord::dbu_to_microns [expr {$x_max - $x_min}]]] by [format %.1f [ord::dbu_to_microns [expr {$y_max - $y_min}]]] um about the change, $shapes shapes"
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

proc route_touched {} {
  set block [ord::get_db_block]
  set nets {}
  set rerouted {}
  set routed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $pins} {
      continue
    }
    lappend nets $name
    if {![dict exists $::routed_pins $name] || [dict get $::routed_pins $name] ne $pins} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::routed_pins $name $pins
      lappend rerouted $name
      incr routed
    }
  }
  if {[llength $rerouted] > 0} {
    route_nets_on $::eco_route_layers [get_nets $rerouted]
  }
  set ::touched $nets
  puts "metal: $routed nets routed again, [llength $nets] changed since the start"
  set held [hold_wires $rerouted]
  global_route -end_incremental
  detailed_route -output_drc $::reports/metal_drc.rpt -verbose 1
  release_wires $held
  set stream [open $::reports/metal_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  puts "metal: $markers markers"
  if {$markers > 0} {
    error "metal: $markers markers left, see $::reports/metal_drc.rpt"
  }
}

route_touched
puts "metal: nets changed: [lsort $touched]"

# Timing of the change: the flow's extraction of the changed nets, and
# sign-off's of the start for the others, or the flow's for all.
# The start's file is read without the changed nets, whose pins it lacks.
proc spef_without {source target nets} {
  set left [dict create]
  foreach name $nets {
    dict set left $name 1
  }
  set input [open $source]
  set output [open $target w]
  set skipped {}
  set skip 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      if {[dict exists $left [string map {\\ {}} $name]]} {
        dict set skipped *$index 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set skip [dict exists $skipped $index]
    }
    if {!$skip} {
      puts $output $line
    }
    if {$skip && $line eq "*END"} {
      set skip 0
    }
  }
  close $input
  close $output
  return [dict size $skipped]
}

define_process_corner -ext_model_index 0 X
proc time_change {parasitics} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  if {$parasitics eq "signoff"} {
    write_spef -nets [get_nets $::touched] $::results/metal_changed.spef
    foreach {scene corner} {slow SS fast FF} {
      set kept [spef_without $::env(START_SPEF_DIR)/$corner.spef $::results/metal_start_$corner.spef $::touched]
      if {$kept != [llength $::touched] - [llength [lsearch -all $::touched eco_*]]} {
        error "metal: $kept of the changed nets found in sign-off's parasitics of the start"
      }
      read_spef -corner $scene $::results/metal_start_$corner.spef
    }
    read_spef $::results/metal_changed.spef
  }
  set slacks {}
  foreach pin $::patch_pins {
    foreach scene $::scenes {
      foreach delay {max min} {
        dict set slacks $pin $scene $delay [worst_slack [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene]]
      }
    }
  }
  return $slacks
}

proc report_slacks {label slacks} {
  foreach pin $::patch_pins {
    puts [format "metal: %-8s %-44s setup %6.1f %6.1f  hold %6.1f %6.1f ps (slow, fast)" $label $pin \
      [dict get $slacks $pin slow max] [dict get $slacks $pin fast max] \
      [dict get $slacks $pin slow min] [dict get $slacks $pin fast min]]
  }
}

# hold of the change, mended by spare buffers
# A short path is delayed where it enters the patch: at the last pin on it
# that a cell outside the patch drives, a used spare's input or the end.
proc patch_cell {inst} {
  expr {[string match spare_* [$inst getName]] && ![spare_free $inst]}
}

proc delay_pin {pin} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $::scenes] 0]
  set entry ""
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![patch_cell $driver]} {
      set entry $iterm
    }
  }
  return $entry
}

set delays {}
for {set round 0} {$round <= $eco_hold_rounds} {incr round} {
  set slacks [time_change signoff]
  report_slacks "round $round" $slacks
  set short {}
  foreach pin $patch_pins {
    if {min([dict get $slacks $pin slow min], [dict get $slacks $pin fast min]) < $eco_hold_target} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0 || $round == $eco_hold_rounds} {
    break
  }
  # estimates in place of the files' parasitics while the nets change
  estimate_parasitics -placement
  global_route -start_incremental
  foreach pin $short {
    set iterm [delay_pin $pin]
    if {$iterm eq ""} {
      error "metal: no place to delay the path to $pin"
    }
    set inst [$iterm getInst]
    set buffer [take_spare $eco_delay_buffer [center $inst]]
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block eco_delay_[llength $delays]]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm Y] $delayed
    rewire $iterm $delayed
    lappend delays [list [$buffer getName] [$inst getName]/[[$iterm getMTerm] getName]]
    puts "metal: [$buffer getName] delays [$inst getName]/[[$iterm getMTerm] getName] for $pin"
  }
  route_touched
}
if {[llength $short] > 0} {
  puts "metal: hold of the change under $eco_hold_target ps at [join $short {, }]"
}
report_slacks flow [time_change flow]

# nothing may have moved or changed its cell
if {[placement_state] ne $start_places} {
  error "metal: the change moved, added or resized a cell"
}
check_macros
check_supplies

# the patch's record for the spare check
set stream [open $results/eco_spares.txt w]
foreach {name inst} $register_spares {
  puts $stream "register [$inst getName] [[$inst getMaster] getName] $name"
}
foreach {name inst} $gate_spares {
  puts $stream "gate [$inst getName] [[$inst getMaster] getName] $name"
}
foreach delay $delays {
  puts $stream "delay [lindex $delay 0] $eco_delay_buffer [lindex $delay 1]"
}
foreach link $scan_links {
  puts $stream "scan [join $link]"
}
foreach name [lsort $touched] {
  puts $stream "net $name"
}
foreach pin $patch_pins {
  puts $stream "end $pin"
}
set used [concat [dict values $register_spares] [dict values $gate_spares] \
  [lmap delay $delays {$block findInst [lindex $delay 0]}]]
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set net [$iterm getNet]
      puts $stream "pin [$inst getName] [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
}
close $stream

write_db $results/eco.odb
write_def $results/eco.def
check_constraints eco
report_stage eco
