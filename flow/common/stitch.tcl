source $::env(COMMON_DIR)/setup.tcl
read_db $results/place.odb
set_routing_layers -signal $signal_layers
source $::env(COMMON_DIR)/constraints.tcl

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# chains of each clock
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains $clock $index
}

# flops of each clock
# Every register that is no macro, partition or spare must be a scan flop of
# exactly one listed clock, or the counts below differ. Spare flops have their
# scan input and enable tied and join no chain.
set flops {}
set flop_count 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $scan_masters} {
    error "register [$inst getName] ([[$inst getMaster] getName]) is no scan flop"
  }
  incr flop_count
}
set chained 0
dict for {clock indices} $chains {
  set members {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isBlock] && ![string match spare_* [$inst getName]]} {
      lappend members $inst
    }
  }
  dict set flops $clock $members
  incr chained [llength $members]
}
if {$chained != $flop_count} {
  error "$chained flops on the clocks of the chains, $flop_count in the design"
}

# order along a Hilbert curve
# The curve is turned to start in the south-east corner, on the edge of the
# scan pins. Its cell is one row high.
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

set die [$block getDieArea]
set cell [[lindex [$block getRows] 0] getBBox]
set cell [expr {[$cell yMax] - [$cell yMin]}]
set size 1
while {$size * $cell < max([$die dx], [$die dy])} {
  set size [expr {$size * 2}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gate that drives a flop's clock pin, or none
proc clock_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {insts point {barred {}}} {
  set best {}
  foreach inst $insts {
    if {$barred ne {} && [regexp $barred [$inst getName]]} {
      continue
    }
    set length [distance $point [center $inst]]
    if {$best eq {} || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  return $best
}

# The flop nearest to each scan pin ends its chain, so that the port paths,
# which have a share of the cycle alone, stay short, and the long links fall
# between flops. The first stage of a synchronizer (register stage1 of
# cmp_sync) never ends a chain, since outside shift its output must reach
# nothing but the second stage.
set first_stage {\.stage1\M}

set orders {}
dict for {clock members} $flops {
  set indices [dict get $chains $clock]
  set ends {}
  foreach index $indices {
    set head [nearest $members [pin_center "scan_in\[$index\]"]]
    set members [lsearch -all -inline -not -exact $members $head]
    set tail [nearest $members [pin_center "scan_out\[$index\]"] $first_stage]
    set members [lsearch -all -inline -not -exact $members $tail]
    dict set ends $index [list $head $tail]
  }

  set keyed {}
  set gates {}
  foreach inst $members {
    lassign [center $inst] x y
    set curve [hilbert_index $size [expr {$y / $cell}] [expr {([$die xMax] - $x) / $cell}]]
    set gate [clock_gate $inst]
    lappend keyed [list $curve $gate $inst]
    dict lappend gates $gate $curve
  }

  # flops gate by gate
  # A link between flops behind different clock gates crosses branches of
  # the tree, which may be reached up to 26 ps apart, and took a hold buffer
  # each. The flops are therefore ordered gate by gate along the curve, each
  # gate at the mean curve index of its flops, and the flops on the ungated
  # clock come last, so that a link into them runs from a later clock.
  set ranks {}
  dict for {gate curves} $gates {
    dict set ranks $gate [expr {$gate eq "" ? $size * $size : [mean $curves]}]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set keyed [lsort -real -index 0 [lmap entry $keyed {list [dict get $ranks [lindex $entry 1]] {*}$entry}]]
  set ordered [lmap entry $keyed {lindex $entry 3}]

  # balanced pieces between the ends, each the way round that joins them best
  set count [llength $indices]
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set index [lindex $indices $piece]
    lassign [dict get $ends $index] head tail
    set chain [lrange $ordered [expr {$piece * $total / $count}] [expr {($piece + 1) * $total / $count - 1}]]
    set first [center [lindex $chain 0]]
    set last [center [lindex $chain end]]
    if {[distance [center $head] $last] + [distance $first [center $tail]]
        < [distance [center $head] $first] + [distance $last [center $tail]]} {
      set chain [lreverse $chain]
    }
    dict set orders $index [list $clock [list $head {*}$chain $tail]]
  }
}

# stitching
# Each SI takes the QN of the flop before, so the chain inverts at every flop.
# The scan output's port buffer is fed from the last QN in place of its tie.
set table {}
foreach index [lsort -integer [dict keys $orders]] {
  lassign [dict get $orders $index] clock chain
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set previous [$bterm getNet]
  set position [pin_center "scan_in\[$index\]"]
  set wire 0
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set wire [expr {$wire + [distance $position [center $inst]]}]
    set position [center $inst]
    set previous [[$inst findITerm QN] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![get_property [get_lib_cells */[[[$driver getInst] getMaster] getName]] is_buffer]} {
    error "scan_out\[$index\] is not driven by a buffer"
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
      set wire [expr {$wire + [distance $position [center [$driver getInst]]]}]
    }
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  lappend table [format "%5d  %-8s  %6d  %8.1f  %s  %s" $index $clock [llength $chain] [microns $wire] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
set chain_report $reports/stitch_chains.txt
set stream [open $chain_report w]
puts $stream [format "%5s  %-8s  %6s  %8s  %s  %s" chain clock flops wire_um first last]
puts $stream [join $table \n]
close $stream
puts "stitch: [llength $table] chains of $flop_count flops"
puts [join $table \n]

# long links at the chains' ends
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
check_constraints stitch
check_macros
check_supplies
report_design_area
report_design_area > $reports/stitch_summary.txt
report_worst_slack -max -digits 1 >> $reports/stitch_summary.txt
report_tns -digits 1 >> $reports/stitch_summary.txt
report_checks -path_delay max -group_path_count 20 > $reports/stitch_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/stitch_limits.txt

# The fences have placed the port registers. Later stages only legalize, and
# their new buffers and moved cells are free of the fences.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $results/stitch.odb
write_def $results/stitch.def
write_verilog -remove_cells [list $tap_master] $results/stitch.v
