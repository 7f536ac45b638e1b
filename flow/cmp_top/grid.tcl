# taps, and rows cut around the partitions and macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, and the M8 and M9 mesh
# at the bump pitch, whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 4}]

# M7 straps only outside the bus columns, which the crossing slices need
# whole, from the south edge to the north edge
set core_left [microns [[$block getCoreArea] xMin]]
set zones {}
set zone_left $core_left
foreach column_x [list $west_x $east_x] {
  lappend zones [list $zone_left [expr {$column_x + $bus_left - $strap_m7_clearance}]]
  set zone_left [expr {$column_x + $bus_right + $response_cross_offset + $strap_m7_clearance}]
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

add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $bump_pitch -offset [expr {$bump_pitch / 4}]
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
