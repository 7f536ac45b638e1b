set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_bottom [microns [$die yMin]]

suppress_message PPL 70

proc on_track {x offset pitch} {
  expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}

proc pin_x {inst pin} {
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  expr {[microns [[$inst getBBox] xMin]] + ([microns [$box xMin]] + [microns [$box xMax]]) / 2}
}

proc place_edge_pin {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Each partition's slices are lined up with its own pins. A row reaches its
# pins straight on M5, and the other row of the column passes over it on M7,
# beside the pins of the partition that it crosses.
set slice [expr {[llength [get_ports pat_expect*]] / [dict size $partition_place]}]
dict for {index inst} $partition_place {
  set north_row [expr {$index % 2}]
  for {set bit 0} {$bit < $slice} {incr bit} {
    set port_bit [expr {$index * $slice + $bit}]

    # responses, south edge
    set x [pin_x $inst "rsp_data\[$bit\]"]
    if {$north_row} {
      set x [on_track [expr {$x + $response_cross_offset}] $m7_offset $m7_pitch]
      place_edge_pin "rsp_data\[$port_bit\]" $cross_pin_layer $x $die_bottom
    } else {
      place_edge_pin "rsp_data\[$port_bit\]" $direct_pin_layer $x $die_bottom
    }

    # pattern, north edge
    foreach bus {pat_expect pat_mask} {
      set x [pin_x $inst "$bus\[$bit\]"]
      if {$north_row} {
        place_edge_pin "$bus\[$port_bit\]" $direct_pin_layer $x $die_top
      } else {
        set x [on_track [expr {$x + $pattern_cross_offset}] $m7_offset $m7_pitch]
        place_edge_pin "$bus\[$port_bit\]" $cross_pin_layer $x $die_top
      }
    }
  }
}

# one response valid for all partitions, in the channel between the columns
set x [on_track [expr {$west_x + $partition_width + $channel / 2}] $m5_offset $m5_pitch]
place_edge_pin rsp_valid $direct_pin_layer $x $die_bottom

# clocks just east of the keep-out
set x [on_track $clock_pin_x $m5_offset $m5_pitch]
foreach port {clk_core clk_axi} {
  place_edge_pin $port $direct_pin_layer $x $die_bottom
  set x [on_track [expr {$x + $clock_pin_pitch}] $m5_offset $m5_pitch]
}

# pattern tag at the north edge, east of the east column's pattern pins
set tag [list pat_valid]
foreach bus {pat_pattern pat_word} {
  for {set bit 0} {$bit < [llength [get_ports $bus*]]} {incr bit} {
    lappend tag "$bus\[$bit\]"
  }
}
set x [on_track [expr {$east_x + $bus_right + $strap_m7_clearance + $tag_pitch}] $m5_offset $m5_pitch]
foreach port $tag {
  place_edge_pin $port $direct_pin_layer $x $die_top
  set x [expr {$x + $tag_pitch}]
}

# AXI, fail flag, resets and scan on the east edge above the macros
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend east [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $east -region right:[format %.3f $macros_top]-[format %.3f [expr {$die_top - $core_margin}]]
place_pins -hor_layers $edge_pin_layer -ver_layers $direct_pin_layer -min_distance $east_pin_spacing

# The placement's repairs leave the slices alone. Their repeaters are placed
# by plan ahead of the clock tree.
set_dont_touch [get_nets {pat_expect* pat_mask* rsp_data*}]
