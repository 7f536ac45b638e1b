# utilization
# The specification starts each partition at 52% (cells, taps and macros over
# the core), which the floorplan must meet within 2 points.
set utilization_target 52.0
set utilization_tolerance 2.0

# The floorplan DEF is read as text, since a session holds one design. Its
# core is the extent of its rows.
proc def_utilization {path} {
  set stream [open $path]
  set units 1000.0
  set area 0.0
  set left 1e18
  set bottom 1e18
  set right -1e18
  set top -1e18
  set in_components 0
  while {[gets $stream line] >= 0} {
    if {$in_components} {
      if {[string match {END COMPONENTS*} $line]} {
        set in_components 0
      } elseif {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          close $stream
          error "[plain $name] is of $master_name, which no LEF holds"
        }
        set area [expr {$area + [area_um2 $master]}]
      }
    } elseif {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line - value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
                 $line - site_name x y columns rows step_x step_y]} {
      set site [site $site_name]
      set step_x [expr {$step_x > 0 ? $step_x / $units : [um [$site getWidth]]}]
      set step_y [expr {$step_y > 0 ? $step_y / $units : [um [$site getHeight]]}]
      set x [expr {$x / $units}]
      set y [expr {$y / $units}]
      set left [expr {min($left, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set right [expr {max($right, $x + $columns * $step_x)}]
      set top [expr {max($top, $y + ($rows - 1) * ($step_y == 0 ? 0 : $step_y) + [um [$site getHeight]])}]
    } elseif {[regexp {^COMPONENTS\s+\d+} $line]} {
      set in_components 1
    }
  }
  close $stream
  if {$right <= $left || $area == 0.0} {
    error "$path has no rows or no components"
  }
  expr {100.0 * $area / (($right - $left) * ($top - $bottom))}
}

proc site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no LEF holds site $name"
}

check floorplan_utilization {
  if {![info exists ::env(FLOORPLAN_DEF)] || ![file readable $::env(FLOORPLAN_DEF)]} {
    error "the floorplan DEF is missing"
  }
  set utilization [def_utilization $::env(FLOORPLAN_DEF)]
  verdict floorplan_utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%%, limit %.0f +/- %.0f points" $utilization $utilization_target $utilization_tolerance]
}

check placed_utilization {
  pass placed_utilization [format "%.1f%%, reported only" [placed_utilization]]
}

check settings_utilization {
  set value [setting core_utilization]
  verdict settings_utilization [expr {abs(100.0 * $value - $utilization_target) < 1e-6}] \
    "core_utilization $value, the specification's [expr {$utilization_target / 100}]"
}

# counter macros
# The even bank is mirrored so that both pin edges of a pair face the slice
# logic between them. Only R0 and MY keep the macro pins on the M4 tracks.
check counter_macros {
  set found 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    incr found
    set name [plain [$inst getName]]
    if {![regexp {g_bank\[([01])\]\.g_macro\[([0-9]+)\]} $name - bank index]} {
      lappend wrong "$name has no bank"
      continue
    }
    set expected [expr {$bank == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "bank $bank macro $index is [$inst getOrient], not $expected"
    }
  }
  if {$found != 8} {
    lappend wrong "$found found, 8 expected"
  }
  verdict counter_macros [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "8 macros, even bank MY, odd bank R0" : [join $wrong {, }]}]
}

# alignment macros flush with the north edge, under the pattern pins
set north_gap_limit 2.16

check alignment_macros {
  set found 0
  set wrong {}
  set largest_gap 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    incr found
    set gap [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    set largest_gap [expr {max($largest_gap, $gap)}]
    if {$gap > $north_gap_limit} {
      lappend wrong "[plain [$inst getName]] stands [format %.3f $gap] um below the north edge"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[plain [$inst getName]] is [$inst getOrient]"
    }
  }
  if {$found != 4} {
    lappend wrong "$found found, 4 expected"
  }
  verdict alignment_macros [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "4 macros, largest gap to the north edge %.3f um, limit %.2f um" $largest_gap $north_gap_limit] : [join $wrong {, }]}]
}

# pins
# The crossing wires of the top need a free M7 track beside each pin, so the
# pins of the north and south edges stand 0.192 um apart or more.
set pin_pitch_limit 0.192
set pattern_ports [ports_matching {^pat_(expect|mask)\[}]
set tag_ports [ports_matching {^cmp_(valid|armed|word\[)}]
set response_ports [ports_matching {^rsp_(valid|data\[)}]

check pattern_pins {
  set wrong [wrong_side $pattern_ports north]
  set order [chain_order {pat_expect pat_mask}]
  set pitch [least_pitch [concat $pattern_ports $tag_ports]]
  set count [llength $pattern_ports]
  if {$count != 256} {
    lappend wrong "$count pins, 256 expected"
  }
  if {$order ne ""} {
    lappend wrong $order
  }
  if {$pitch < $pin_pitch_limit - 1e-6} {
    lappend wrong [format "pitch %.3f um, limit %.3f um" $pitch $pin_pitch_limit]
  }
  verdict pattern_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "256 on the north edge by chain, least pitch %.3f um, limit %.3f um" $pitch $pin_pitch_limit] : [join [lrange $wrong 0 2] {, }]}]
}

check tag_pins {
  set wrong [wrong_side $tag_ports north]
  if {[llength $tag_ports] != 9} {
    lappend wrong "[llength $tag_ports] pins, 9 expected"
  }
  set pattern_east [tcl::mathfunc::max {*}[lmap bterm $pattern_ports {port_x $bterm}]]
  set tag_west [tcl::mathfunc::min {*}[lmap bterm $tag_ports {port_x $bterm}]]
  if {$tag_west <= $pattern_east} {
    lappend wrong [format "tag pins from x %.3f um, pattern pins to x %.3f um" $tag_west $pattern_east]
  }
  verdict tag_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "[llength $tag_ports] on the north edge from x %.3f um, east of the pattern pins" $tag_west] : [join [lrange $wrong 0 2] {, }]}]
}

check response_pins {
  set wrong [wrong_side $response_ports south]
  set order [chain_order rsp_data]
  set pitch [least_pitch $response_ports]
  if {[llength $response_ports] != 129} {
    lappend wrong "[llength $response_ports] pins, 129 expected"
  }
  if {$order ne ""} {
    lappend wrong $order
  }
  if {$pitch < $pin_pitch_limit - 1e-6} {
    lappend wrong [format "pitch %.3f um, limit %.3f um" $pitch $pin_pitch_limit]
  }
  verdict response_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "129 on the south edge by chain, least pitch %.3f um, limit %.3f um" $pitch $pin_pitch_limit] : [join [lrange $wrong 0 2] {, }]}]
}

check east_pins {
  set edge_ports [concat $pattern_ports $tag_ports $response_ports]
  set east_ports [lmap bterm [signal_ports] {
    if {$bterm in $edge_ports} {
      continue
    }
    set bterm
  }]
  set wrong [wrong_side $east_ports east]
  verdict east_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[llength $east_ports] on the east edge" : [join [lrange $wrong 0 2] {, }]}]
}

# supply pins
# The top joins the partition's M6 straps from M7, and the specification
# keeps them 25 um apart or less to hold the partition's own drop under 1%.
set strap_pitch_limit 25.0

check supply_pins {
  set wrong {}
  set largest 0.0
  foreach net {VDD VSS} {
    set straps {}
    foreach box [port_boxes [port $net]] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M6" || [$box dx] <= [$box dy]} {
        lappend wrong "a $net pin on $layer is no horizontal M6 strap"
        continue
      }
      lappend straps [list [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box xMin]] [um [$box xMax]]]
    }

    # pitch at every micron across the core, where straps may be cut
    for {set x [expr {[um [$core xMin]] + 0.5}]} {$x < [um [$core xMax]]} {set x [expr {$x + 1.0}]} {
      set ys {}
      foreach strap $straps {
        lassign $strap y west east
        if {$west <= $x && $x <= $east} {
          lappend ys $y
        }
      }
      set ys [lsort -real $ys]
      if {[llength $ys] < 2} {
        lappend wrong [format "%s has %d straps at x %.1f um" $net [llength $ys] $x]
        break
      }
      for {set i 1} {$i < [llength $ys]} {incr i} {
        set largest [expr {max($largest, [lindex $ys $i] - [lindex $ys $i-1])}]
      }
    }
  }
  if {$largest > $strap_pitch_limit} {
    lappend wrong [format "pitch %.2f um, limit %.1f um" $largest $strap_pitch_limit]
  }
  verdict supply_pins [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? [format "VDD and VSS as horizontal M6 straps, largest pitch %.2f um, limit %.1f um" $largest $strap_pitch_limit] : [join [lrange $wrong 0 2] {, }]}]
}

check settings_supply_pitch {
  set pitch [setting strap_m6_pitch]
  verdict settings_supply_pitch [expr {$pitch <= $strap_pitch_limit}] \
    "strap_m6_pitch $pitch um, limit $strap_pitch_limit um"
}

# routing layers
# Partitions route signals on M1 to M6, and the top passes over them on M7.
check settings_routing_layers {
  check_signal_layers 6
}

check pin_layers {
  check_pin_layers 6
}

# scan: four chains of one clock, scan_in[k] to scan_out[k]
set chain_count 4
set chains {}

check scan_ports {
  set inputs [dict size [bus_ports scan_in]]
  set outputs [dict size [bus_ports scan_out]]
  verdict scan_ports [expr {$inputs == $chain_count && $outputs == $chain_count}] \
    "$inputs scan inputs and $outputs scan outputs, $chain_count chains expected"
}

for {set index 0} {$index < $chain_count} {incr index} {
  check scan_chain_$index {
    lassign [walk_chain $index] flops crossings
    dict set chains $index $flops
    verdict scan_chain_$index [expr {[llength $flops] > 0}] \
      "[llength $flops] flops, scan_in\[$index\] to scan_out\[$index\]"
  }
}

check scan_coverage {
  check_coverage $chains
}

check scan_balance {
  if {[dict size $chains] != $chain_count} {
    error "only [dict size $chains] of $chain_count chains could be followed"
  }
  check_balance scan_balance $chains [dict keys $chains]
}

check scan_chain_ends {
  check_chain_ends $chains
}
