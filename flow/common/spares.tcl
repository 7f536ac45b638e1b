# Spare cells for metal-only changes
#
# Groups of spare cells stand on a grid over the standard-cell area, at the
# points that have placed logic within half a pitch, and on a finer grid
# where the registers of the logic most likely to change stand; where logic
# still lies farther than a set reach from every group, groups are added at
# it.
# Each group is one mix of gates and scan flops with a tie-low cell of its
# own: every input of the group is tied to it and every output is left open.
# The gates and the tie cells are dont_touch; the flops are not, since the
# clock tree builder stops on a dont_touch register. A flop's clock pin is the
# one input that is not tied: it joins the ungated root of the clock of the
# nearest register, so that no register is unclocked, the tree builder
# balances the spare flops with the rest, and a metal-only change that uses
# one leaves the tree alone. Its data, scan input and scan enable are tied,
# so it joins no scan chain. A group that stands far from every register, as
# among the port buffers along the edges, holds no flops, so that the tree is
# not drawn out to it.
#
# Settings of the level (settings.tcl):
#   spare_mix          master and count, for each kind of spare in a group
#   spare_tie          the tie-low master
#   spare_pitch        grid pitch over the standard-cell area, um
#   spare_dense_pitch  grid pitch where the dense registers stand, um
#   spare_dense        patterns of register names that ask for the dense grid
#   spare_dense_count  registers within one dense pitch that a dense point needs
#   spare_reach        farthest that placed logic may stand from a group, um;
#                      groups are added at the farthest logic until it holds,
#                      16 at most, or until the farthest has no free point
#                      within reach
#   spare_flop_reach   farthest that a group may stand from a register and
#                      still hold flops, um; farther groups hold gates alone,
#                      so that the clock tree is not drawn out to them
#   spare_edge_bands   optional: edge and width in um of bands along the die's
#                      edges that hold no group
#   spare_clearance    distance of a group's centre from macros, partitions and
#                      blockages, um
#
# The groups are placed after global placement, each on legal sites of two
# neighbouring rows about its point, clear of taps, macros and blockages, and
# fixed there (FIRM, FIXED in the DEF); the legalizer and later stages place
# the logic around them.

proc spare_obstructions {block clearance} {
  set boxes {}
  set margin [ord::microns_to_dbu $clearance]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  # bands along die edges where the port buffers and slice repeaters stand
  if {[info exists ::spare_edge_bands]} {
    set die [$block getDieArea]
    foreach {edge width} $::spare_edge_bands {
      set width [ord::microns_to_dbu $width]
      switch $edge {
        north { lappend boxes [list [$die xMin] [expr {[$die yMax] - $width}] [$die xMax] [$die yMax]] }
        south { lappend boxes [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $width}]] }
        east { lappend boxes [list [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [$die yMax]] }
        west { lappend boxes [list [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]] }
        default { error "spare_edge_bands: no edge $edge" }
      }
    }
  }
  return $boxes
}

proc spare_point_free {point boxes core margin} {
  lassign $point x y
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
      || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The free point nearest to a grid point, searched on rings of one row height
# up to half the pitch; none if the whole disc is taken.
proc spare_snap {point boxes core margin limit step} {
  if {[spare_point_free $point $boxes $core $margin]} {
    return $point
  }
  lassign $point x y
  for {set radius $step} {$radius <= $limit} {set radius [expr {$radius + $step}]} {
    set best {}
    for {set k 0} {$k < 32} {incr k} {
      set angle [expr {$k * 3.14159265358979 / 16}]
      set candidate [list [expr {round($x + $radius * cos($angle))}] [expr {round($y + $radius * sin($angle))}]]
      if {[spare_point_free $candidate $boxes $core $margin]} {
        return $candidate
      }
    }
  }
  return {}
}

proc spare_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc spare_group_points {block} {
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set dense_pitch [ord::microns_to_dbu $::spare_dense_pitch]
  set margin [ord::microns_to_dbu 2.0]
  set step [[lindex [$block getRows] 0] getBBox]
  set step [expr {[$step yMax] - [$step yMin]}]
  set boxes [spare_obstructions $block $::spare_clearance]

  # placed logic, which a coarse point needs within half a pitch, and the
  # signal ports, whose buffers the clock tree stage adds
  set logic {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # the coarse grid, centred on the core
  set points {}
  set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double([$core dy]) / $pitch)))}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set point [spare_snap [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]] \
        $boxes $core $margin [expr {$pitch / 2}] $step]
      if {$point eq {}} {
        continue
      }
      set near 0
      foreach cell $logic {
        if {abs([lindex $cell 0] - [lindex $point 0]) <= $pitch / 2
            && abs([lindex $cell 1] - [lindex $point 1]) <= $pitch / 2} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend points [list coarse $point]
      }
    }
  }

  # the dense grid, where enough of the named registers stand
  set dense_cells {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::spare_dense {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend dense_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  set columns [expr {int(ceil(double([$core dx]) / $dense_pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $dense_pitch))}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $dense_pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $dense_pitch) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid [list [expr {$x0 + $column * $dense_pitch}] [expr {$y0 + $row * $dense_pitch}]]
      set count 0
      foreach cell $dense_cells {
        if {abs([lindex $cell 0] - [lindex $grid 0]) <= $dense_pitch / 2
            && abs([lindex $cell 1] - [lindex $grid 1]) <= $dense_pitch / 2} {
          incr count
        }
      }
      if {$count < $::spare_dense_count} {
        continue
      }
      set point [spare_snap $grid $boxes $core $margin [expr {$dense_pitch / 2}] $step]
      if {$point eq {}} {
        continue
      }
      set near 0
      foreach entry $points {
        if {[spare_distance $point [lindex $entry 1]] < 0.7 * $dense_pitch} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend points [list dense $point]
      }
    }
  }
  # points for the logic that is still farther than spare_reach from every
  # group, the farthest first
  set reach [ord::microns_to_dbu $::spare_reach]
  for {set added 0} {$added < 16} {incr added} {
    set worst {}
    foreach cell $logic {
      set nearest {}
      foreach entry $points {
        set length [spare_distance $cell [lindex $entry 1]]
        if {$nearest eq {} || $length < $nearest} {
          set nearest $length
          if {$nearest <= $reach} {
            break
          }
        }
      }
      if {$nearest > $reach && ($worst eq {} || $nearest > [lindex $worst 0])} {
        set worst [list $nearest $cell]
      }
    }
    if {$worst eq {}} {
      break
    }
    set point [spare_snap [lindex $worst 1] $boxes $core $margin $reach $step]
    if {$point eq {}} {
      puts [format "spares: no room within reach of the logic at (%.1f, %.1f)" \
        [ord::dbu_to_microns [lindex $worst 1 0]] [ord::dbu_to_microns [lindex $worst 1 1]]]
      break
    }
    lappend points [list reach $point]
  }
  return $points
}

# The ungated root of a register's clock: the net of the clock port that its
# clock pin reaches back through clock gates and buffers.
proc spare_clock_root {inst} {
  set root [lindex [spare_clock_trace [[$inst findITerm CLK] getNet]] 0]
  if {$root eq "NULL"} {
    error "no clock port found behind [$inst getName]/CLK"
  }
  return $root
}

# The clock port's net behind a clock net, and whether a clock gate lies
# between them.
proc spare_clock_trace {net} {
  set gated 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list $net $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
    }
    set net $next
  }
  return [list NULL $gated]
}

proc spare_registers {block} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![$inst isBlock] && ![string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
  }
  return $registers
}

# Fixed cells (taps, macros) and blockages that a group must not overlap.
proc spare_fixed_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Puts a group's cells on legal sites in two neighbouring rows about its
# point, clear of fixed cells, blockages and the groups before it, and fixes
# them there; the legalizer then moves the logic around them.
proc spare_put {block cells point} {
  lassign $point x y
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]
  }]]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  # the two halves of the group, each no wider than the half of the total
  set halves {{} {}}
  set used 0
  foreach inst $cells {
    set side [expr {$used < ($width + 1) / 2 ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] [list $inst]]
    incr used [[$inst getMaster] getWidth]
  }
  set widths [lmap half $halves {
    set w 0
    foreach inst $half { incr w [[$inst getMaster] getWidth] }
    set w
  }]
  set span [tcl::mathfunc::max {*}$widths]
  # rows by distance of the pair's middle from the point
  # row segments split round the macros: a pair is two segments that touch
  # and cover the point's column
  set pairs {}
  foreach low $rows {
    if {abs([lindex $low 5] - $y) > 20 * ([lindex $low 5] - [lindex $low 0])
        || $x < [lindex $low 1] || $x > [lindex $low 2]} {
      continue
    }
    foreach high $rows {
      if {[lindex $high 0] == [lindex $low 5] && $x >= [lindex $high 1] && $x <= [lindex $high 2]} {
        lappend pairs [list [expr {abs([lindex $low 5] - $y)}] $low $high]
      }
    }
  }
  set pairs [lsort -integer -index 0 $pairs]
  foreach pair [lrange $pairs 0 11] {
    lassign $pair - low high
    set site [lindex $low 4]
    set start [expr {$x - $span / 2}]
    for {set shift 0} {$shift <= 40} {incr shift} {
      foreach sign {1 -1} {
        set x0 [expr {[lindex $low 1] + (($start - [lindex $low 1]) / $site + $sign * $shift) * $site}]
        set x1 [expr {$x0 + $span}]
        if {$x0 < max([lindex $low 1], [lindex $high 1]) || $x1 > min([lindex $low 2], [lindex $high 2])} {
          continue
        }
        set box [list $x0 [lindex $low 0] $x1 [lindex $high 5]]
        if {[spare_overlaps $box $::spare_taken]} {
          continue
        }
        foreach half $halves row [list $low $high] {
          set cx $x0
          foreach inst $half {
            $inst setOrient [lindex $row 3]
            $inst setLocation $cx [lindex $row 0]
            $inst setPlacementStatus FIRM
            incr cx [[$inst getMaster] getWidth]
          }
        }
        lappend ::spare_taken $box
        return
      }
    }
  }
  error "no room for the spare group at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

proc place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster $::spare_tie]
  set tie_output {}
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set masters {}
  foreach {name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare master $name not found"
    }
    lappend masters $master $count
  }

  set points [spare_group_points $block]
  set registers [spare_registers $block]
  set ::spare_taken [spare_fixed_boxes $block]
  set roots {}
  set index 0
  set gates {}
  set ties {}
  set flops {}
  foreach entry $points {
    lassign $entry kind point
    lassign $point x y
    set group [format "spare_g%02d" $index]
    set nearest {}
    foreach register $registers {
      set length [spare_distance $point [lrange $register 0 1]]
      if {$nearest eq {} || $length < $nearest_length} {
        set nearest [lindex $register 2]
        set nearest_length $length
      }
    }
    set clock_net [spare_clock_root $nearest]
    dict incr roots [$clock_net getName]
    set net [odb::dbNet_create $block ${group}_lo]
    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    [$tie findITerm $tie_output] connect $net
    lappend ties $tie
    # the group's cells in two rows about its point
    set cells [list $tie]
    foreach {master count} $masters {
      if {[$master isSequential] && $nearest_length > [ord::microns_to_dbu $::spare_flop_reach]} {
        continue
      }
      set kind_name [string tolower [regsub {_ASAP7.*$} [$master getName] {}]]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${group}_${kind_name}_$k]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $net
          }
        }
        if {[$master isSequential]} {
          lappend flops $inst
        } else {
          lappend gates $inst
        }
        lappend cells $inst
      }
    }
    spare_put $block $cells $point
    incr index
  }
  global_connect
  if {[llength $gates] + [llength $ties] > 0} {
    set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
  }
  set nets [lmap inst $ties {[[$inst findITerm $tie_output] getNet] getName}]
  if {[llength $nets] > 0} {
    set_dont_touch [get_nets $nets]
  }
  puts [format "spares: %d groups (%d coarse, %d dense, %d for reach), %d gates, %d flops, %d tie cells" \
    [llength $points] [llength [lsearch -all -index 0 $points coarse]] [llength [lsearch -all -index 0 $points dense]] \
    [llength [lsearch -all -index 0 $points reach]] \
    [llength $gates] [llength $flops] [llength $ties]]
  dict for {root count} $roots {
    puts "spares: $count groups clocked from $root"
  }
}

# After legalizing: every spare must still be fixed.
proc fix_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[$inst getPlacementStatus] ne "FIRM"} {
        error "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      incr count
    }
  }
  puts "spares: $count cells fixed"
}
