# taps, and rows cut around the partitions and macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, and the M8 and M9 mesh
# with one M9 strap of each net in every bump pitch
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]

# M7 straps outside the bus columns
set core_left [microns [[$block getCoreArea] xMin]]
set columns {}
foreach column_x [list $west_x $east_x] {
  lappend columns [list [expr {$column_x + $bus_left - $strap_m7_clearance}] \
    [expr {$column_x + $bus_right + $response_cross_offset + $strap_m7_clearance}]]
}
set zones {}
set zone_left $core_left
foreach column $columns {
  lappend zones [list $zone_left [lindex $column 0]]
  set zone_left [lindex $column 1]
}
lappend zones [list $zone_left $core_right]
foreach zone $zones {
  lassign $zone left right
  set count [expr {int(($right - $left - $strap_m7_width) / $strap_m7_pitch)}]
  if {$count < 1} {
    continue
  }
  set offset [expr {$left - $core_left + ($right - $left - $count * $strap_m7_pitch) / 2}]
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
    -offset $offset -number_of_straps $count
}

# narrow M7 straps inside the bus columns
# The crossing slices' pins, and so their tracks at the edges, lie every
# 0.576 um on one phase. The straps sit between them, VDD and VSS in turn,
# so that every partition's M6 pins are joined from M7 across its width.
set cross_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $cross_pin_layer} {
        lappend cross_pins [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      }
    }
  }
}
set cross_pins [lsort -real -unique $cross_pins]
foreach column $columns {
  lassign $column left right
  set tracks [lmap x $cross_pins {expr {$x > $left && $x < $right ? $x : [continue]}}]
  if {[llength $tracks] == 0} {
    error "grid: no crossing pins between x $left and $right"
  }
  set first [expr {[lindex $tracks 0] + $column_strap_shift}]
  set last [expr {[lindex $tracks end] - $column_strap_shift}]
  set count [expr {int(($last - $first) / $column_strap_pitch) + 1}]
  puts [format "grid: column from %.3f to %.3f, straps from x %.3f, %d of each net" $left $right $first $count]
  add_pdn_stripe -grid core -layer M7 -width $column_strap_width -pitch $column_strap_pitch \
    -spacing [expr {$column_strap_pitch / 2 - $column_strap_width}] \
    -offset [expr {$first - $core_left}] -number_of_straps $count
}

add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]

# The kit's default cuts between M6 and M7 and between M8 and M9 stand too
# close for the rule deck, so those connects get a wider cut pitch. M6 and M8
# are never joined directly, since that stack would bar M7 across the track.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions: their M6 supply pins joined to the M7 straps above them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# bin table and event log: M5 straps across their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bin_master $log_master] -halo $macro_grid_halo
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# no column strap may come within the wide-metal spacing of a crossing track
set spacing_limit [expr {$column_strap_width / 2 + $column_track_clearance}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $cross_pin_layer} {
        continue
      }
      set width [microns [expr {[$box xMax] - [$box xMin]}]]
      if {abs($width - $column_strap_width) > 0.001} {
        continue
      }
      set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      foreach x $cross_pins {
        if {abs($x - $middle) < $spacing_limit} {
          error [format "grid: %s strap at x %.3f lies %.3f um from the crossing track at x %.3f" $net_name $middle [expr {abs($x - $middle)}] $x]
        }
      }
    }
  }
}

# pieces of the partitions' supply pins
# The partition writes each of its M6 supply straps in pieces that end on its
# response tracks. An M7 strap across the end of a piece would have its vias
# onto the partition cut in two.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "grid: [$inst getName] is not placed R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach net_name {VDD VSS} {
    set starts {}
    set ends {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        lappend starts [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}]]
        lappend ends [list [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
    set cuts [lmap end $ends {expr {[lsearch -exact $starts [lrange $end 0 1]] >= 0 ? $end : [continue]}}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach cut $cuts {
          lassign $cut x bottom top
          if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] < $top && [$box yMax] > $bottom} {
            error [format "grid: %s strap on M7 at x %.3f lies across a piece end of %s at x %.3f" \
              $net_name [microns [$box xMin]] [$inst getName] [microns $x]]
          }
        }
      }
    }
  }
}

# supply pins at the bumps
# Each rail's bumps stand every bump pitch in both directions on its own M9
# straps, the two rails staggered by half a pitch. A pin is the part of a
# strap under a bump's pad, so that the chip feeds each rail there alone.
set core_bottom [microns [[$block getCoreArea] yMin]]
set core_top [microns [[$block getCoreArea] yMax]]
set row_pitch [expr {$bump_pitch / 2}]
set rows [expr {int(($core_top - $core_bottom - $bump_pad) / $row_pitch) + 1}]
set first_row [expr {$core_bottom + ($core_top - $core_bottom - ($rows - 1) * $row_pitch) / 2}]
foreach net_name {VDD VSS} phase {0 1} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      for {set row $phase} {$row < $rows} {incr row 2} {
        set bottom [ord::microns_to_dbu [expr {$first_row + $row * $row_pitch - $bump_pad / 2}]]
        set top [ord::microns_to_dbu [expr {$first_row + $row * $row_pitch + $bump_pad / 2}]]
        if {$bottom < [$box yMin] || $top > [$box yMax]} {
          continue
        }
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] $bottom [$box xMax] $top
        incr count
      }
    }
  }
  if {$count == 0} {
    error "grid: no M9 strap of $net_name for its bumps"
  }
  $bpin setPlacementStatus FIRM
  puts [format "grid: %s has %d bumps of %.1f um on M9, rows from y %.3f" $net_name $count $bump_pad [expr {$first_row + $phase * $row_pitch}]]
}
