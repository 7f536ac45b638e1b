# outline
# The specification asks for about 1.2:1, wider east-west.
set aspect_low 1.1
set aspect_high 1.3

check aspect_ratio {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict aspect_ratio [expr {$ratio >= $aspect_low && $ratio <= $aspect_high}] \
    [format "%.3f:1 (%.3f x %.3f um), limit %.1f to %.1f" $ratio [um [$die dx]] [um [$die dy]] $aspect_low $aspect_high]
}

check settings_aspect_ratio {
  set ratio [setting aspect_ratio]
  verdict settings_aspect_ratio [expr {$ratio >= $aspect_low && $ratio <= $aspect_high}] \
    "aspect_ratio $ratio, limit $aspect_low to $aspect_high"
}

# PLL keep-out
# The specification's 40 x 40 um with a 5 um halo in the south-west corner:
# no cells, no M7 and no pins in the 45 x 45 um square.
set keepout_size 40.0
set keepout_halo 5.0
set keepout_edge [expr {$keepout_size + $keepout_halo}]
set keepout [list [$die xMin] [$die yMin] \
  [expr {[$die xMin] + [ord::microns_to_dbu $keepout_edge]}] [expr {[$die yMin] + [ord::microns_to_dbu $keepout_edge]}]]

proc in_keepout {box} {
  lassign $::keepout left bottom right top
  expr {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]}
}

check keepout_cells {
  set inside {}
  foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} {
      lappend inside [plain [$inst getName]]
    }
  }
  verdict keepout_cells [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] == 0 ? "no instance in the $keepout_edge x $keepout_edge um square" : "instances in the $keepout_edge x $keepout_edge um square: [llength $inside] (first [lindex $inside 0])"}]
}

check keepout_m7 {
  lassign $keepout left bottom right top
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] <= $left && [$box yMin] <= $bottom
        && [$box xMax] >= $right && [$box yMax] >= $top} {
      set covered 1
    }
  }
  verdict keepout_m7 $covered \
    [expr {$covered ? "an M7 obstruction covers the square" : "no M7 obstruction covers the $keepout_edge x $keepout_edge um square"}]
}

# The supply straps of M8 and M9 may pass over the PLL, signal pins not.
check keepout_pins {
  set inside {}
  foreach bterm [signal_ports] {
    foreach box [port_boxes $bterm] {
      if {[in_keepout $box]} {
        lappend inside [$bterm getName]
        break
      }
    }
  }
  verdict keepout_pins [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] == 0 ? "no signal pin in the square" : "signal pins in the square: [llength $inside] (first [lindex $inside 0])"}]
}

check settings_keepout {
  set size [setting keepout_size]
  set halo [setting keepout_halo]
  verdict settings_keepout [expr {$size >= $keepout_size && $halo >= $keepout_halo}] \
    "keepout_size $size um and keepout_halo $halo um, the specification's $keepout_size and $keepout_halo"
}

# partitions
# u_part0 south-west above the keep-out, u_part1 north-west, u_part2
# south-east, u_part3 north-east, all in R0
set partition_boxes {}

check partitions {
  set wrong {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cmp_part"} {
      incr count
    }
  }
  if {$count != 4} {
    lappend wrong "$count instances of cmp_part, 4 expected"
  }
  for {set index 0} {$index < 4} {incr index} {
    set inst [$block findInst u_part$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "cmp_part"} {
      lappend wrong "no cmp_part u_part$index"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "u_part$index is [$inst getOrient]"
    }
    dict set partition_boxes $index [box_um [$inst getBBox]]
  }
  verdict partitions [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "u_part0 to u_part3 in R0" : [join $wrong {, }]}]
}

proc partition_edge {index side} {
  if {![dict exists $::partition_boxes $index]} {
    error "u_part$index is missing"
  }
  lindex [dict get $::partition_boxes $index] [lsearch {west south east north} $side]
}

check partition_places {
  set wrong {}
  if {[partition_edge 0 south] < $keepout_edge} {
    lappend wrong [format "u_part0 starts at y %.3f um, in the keep-out" [partition_edge 0 south]]
  }
  foreach {west east} {0 2 1 3} {
    if {[partition_edge $west east] > [partition_edge $east west]} {
      lappend wrong "u_part$west is not west of u_part$east"
    }
  }
  foreach {south north} {0 1 2 3} {
    if {[partition_edge $south north] > [partition_edge $north south]} {
      lappend wrong "u_part$south is not south of u_part$north"
    }
  }
  verdict partition_places [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "u_part0 at y %.3f um above the keep-out, two columns of two rows" [partition_edge 0 south]] : [join $wrong {, }]}]
}

# The specification keeps the channels between partitions within 12 um.
set channel_limit 12.0

check channels {
  set widths {}
  foreach {west east} {0 2 1 3} {
    dict set widths "u_part$west-u_part$east" [expr {[partition_edge $east west] - [partition_edge $west east]}]
  }
  foreach {south north} {0 1 2 3} {
    dict set widths "u_part$south-u_part$north" [expr {[partition_edge $north south] - [partition_edge $south north]}]
  }
  set widest [tcl::mathfunc::max {*}[dict values $widths]]
  set figures [join [lmap {pair width} $widths {format "%s %.3f" $pair $width}] {, }]
  verdict channels [expr {$widest <= $channel_limit + 1e-6}] \
    [format "%s um, widest %.3f um, limit %.1f um" $figures $widest $channel_limit]
}

check settings_channel {
  set channel [setting channel]
  verdict settings_channel [expr {$channel <= $channel_limit}] "channel $channel um, limit $channel_limit um"
}

# pins
proc check_side {name ports side} {
  set wrong [wrong_side $ports $side]
  if {[llength $ports] == 0} {
    lappend wrong "no pins"
  }
  verdict $name [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[llength $ports] on the $side edge" : "pins off the $side edge: [llength $wrong] (first [lindex $wrong 0])"}]
}

set response_ports [ports_matching {^rsp_}]
set pattern_ports [ports_matching {^pat_}]
set east_ports [ports_matching {^(axi_|fail_flag$|rst_|scan_)}]
set clock_ports [ports_matching {^clk_(core|axi)$}]

check response_pins {
  check_side response_pins $response_ports south
}

check pattern_pins {
  check_side pattern_pins $pattern_ports north
}

check east_pins {
  check_side east_pins $east_ports east
}

# Both clocks come from the clock generator beside the PLL, so their pins are
# the westmost of the south edge, just east of the keep-out.
check clock_pins {
  set wrong [wrong_side $clock_ports south]
  if {[llength $clock_ports] != 2} {
    lappend wrong "[llength $clock_ports] clock pins, 2 expected"
  }
  set others [lmap bterm [signal_ports] {
    if {$bterm in $clock_ports || [catch {port_side $bterm} side] || $side ne "south"} {
      continue
    }
    set bterm
  }]
  set first_other [tcl::mathfunc::min {*}[lmap bterm $others {port_x $bterm}]]
  set clock_xs {}
  foreach bterm $clock_ports {
    set x [port_x $bterm]
    lappend clock_xs [format "%s x %.3f" [$bterm getName] $x]
    if {[um [[lindex [port_boxes $bterm] 0] xMin]] < $keepout_edge} {
      lappend wrong "[$bterm getName] is not east of the keep-out"
    }
    if {$x >= $first_other} {
      lappend wrong [format "[$bterm getName] is east of a south pin at x %.3f um" $first_other]
    }
  }
  verdict clock_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[join $clock_xs {, }] um on the south edge, west of every other south pin" : [join [lrange $wrong 0 2] {, }]}]
}

check other_pins {
  set grouped [concat $response_ports $pattern_ports $east_ports $clock_ports]
  set others [lmap bterm [signal_ports] {
    if {$bterm in $grouped} {
      continue
    }
    $bterm getName
  }]
  verdict other_pins [expr {[llength $others] == 0}] \
    [expr {[llength $others] == 0 ? "every signal pin has its edge" : "pins of no edge: [llength $others] (first [lindex $others 0])"}]
}

# routing layers
# The top routes signals on M1 to M7, M8 and M9 carry power, and the
# partitions keep to M1 to M6 under the top's M7.
check settings_routing_layers {
  check_signal_layers 7
}

check pin_layers {
  check_pin_layers 7
}

check partition_layers {
  set master [[ord::get_db] findMaster cmp_part]
  if {$master eq "NULL"} {
    error "no LEF holds cmp_part"
  }
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set highest 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  verdict partition_layers [expr {$highest > 0 && $highest <= 6}] \
    "the partition's abstract reaches M$highest, limit M6"
}

# scan
# Chains 0 to 15 are the partitions' own, four to each, and pass the top
# without flops. The top's own chains each keep to one clock.
set partition_chains 16
set own_clocks {16 clk_core 17 clk_core 18 clk_core 19 clk_core 20 clk_core 21 clk_core 22 clk_axi}
set chain_count [expr {$partition_chains + [dict size $own_clocks]}]
set chains {}

check scan_ports {
  set inputs [dict size [bus_ports scan_in]]
  set outputs [dict size [bus_ports scan_out]]
  verdict scan_ports [expr {$inputs == $chain_count && $outputs == $chain_count}] \
    "$inputs scan inputs and $outputs scan outputs, $chain_count chains expected"
}

for {set index 0} {$index < $partition_chains} {incr index} {
  check scan_chain_$index {
    lassign [walk_chain $index] flops crossings
    dict set chains $index $flops
    set expected "u_part[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"
    if {$crossings eq [list $expected] && [llength $flops] == 0} {
      pass scan_chain_$index "through $expected and its scan_out, no flop of the top"
    } else {
      fail scan_chain_$index "through [expr {[llength $crossings] > 0 ? [join $crossings {, }] : {no partition}}] and [llength $flops] flops of the top, $expected alone expected"
    }
  }
}

dict for {index clock} $own_clocks {
  check scan_chain_$index {
    lassign [walk_chain $index] flops crossings
    dict set chains $index $flops
    set foreign {}
    foreach inst $flops {
      set source [clock_of $inst]
      if {$source ne $clock} {
        lappend foreign "[plain [$inst getName]] on [expr {$source eq {} ? {no clock port} : $source}]"
      }
    }
    set wrong {}
    if {[llength $crossings] > 0} {
      lappend wrong "passes [lindex $crossings 0]"
    }
    if {[llength $flops] == 0} {
      lappend wrong "holds no flop"
    }
    if {[llength $foreign] > 0} {
      lappend wrong "flops not on $clock: [llength $foreign] (first [lindex $foreign 0])"
    }
    verdict scan_chain_$index [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] == 0 ? "[llength $flops] flops, all on $clock" : [join $wrong {, }]}]
  }
}

check scan_coverage {
  check_coverage $chains
}

check scan_balance {
  set indices [dict keys [dict filter $own_clocks value clk_core]]
  foreach index $indices {
    if {![dict exists $chains $index]} {
      error "chain $index could not be followed"
    }
  }
  check_balance scan_balance $chains $indices
}

# Shift time is set by the longest chain, so the top's own chains may be at
# most 10% longer than the partition's.
check scan_length {
  set report [open $::env(PART_CHAIN_REPORT)]
  set part_lengths {}
  foreach line [lrange [split [read $report] "\n"] 1 end] {
    if {[llength $line] >= 3} {
      lappend part_lengths [lindex $line 2]
    }
  }
  close $report
  if {[llength $part_lengths] == 0} {
    error "no chains in $::env(PART_CHAIN_REPORT)"
  }
  set limit [expr {int(1.1 * [tcl::mathfunc::max {*}$part_lengths])}]
  set longest 0
  dict for {index clock} $own_clocks {
    set longest [expr {max($longest, [llength [dict get $chains $index]])}]
  }
  verdict scan_length [expr {$longest <= $limit}] \
    "longest chain of the top $longest flops, limit $limit (the partition's longest plus 10%)"
}

check scan_chain_ends {
  check_chain_ends $chains
}
