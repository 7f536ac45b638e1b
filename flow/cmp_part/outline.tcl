set block [ord::get_db_block]
set counter [[ord::get_db] findMaster $counter_master]
set counter_width [microns [$counter getWidth]]
set counter_height [microns [$counter getHeight]]

# width from the two columns of counter pairs and the east strip
set core_width [snap_up [expr {4 * $counter_width + 2 * $pair_channel + $east_strip}] $site_width]

# height from the starting utilization, or the height fixed at RTL freeze
# The height never falls below the two macro rows with the north and south strips.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[info exists frozen_core_height]} {
  set core_height $frozen_core_height
} else {
  set core_height [expr {$area / $core_utilization / $core_width}]
}
set least_height [expr {$south_strip + 2 * $counter_height + $north_strip}]
if {$core_height < $least_height} {
  set core_height $least_height
}
set core_height [snap_up $core_height $macro_grid_y]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $area $core_width $core_height $die_width $die_height [expr {100 * $area / $core_width / $core_height}]]
