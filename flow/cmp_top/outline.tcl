set block [ord::get_db_block]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# span of the pattern and response pins along the partition's edges
set bus_left 1e9
set bus_right 0
foreach mterm [$partition getMTerms] {
  if {[string match {pat_*} [$mterm getName]] || [string match {rsp_*} [$mterm getName]]} {
    set box [$mterm getBBox]
    set bus_left [expr {min($bus_left, [microns [$box xMin]])}]
    set bus_right [expr {max($bus_right, [microns [$box xMax]])}]
  }
}

# The clock pins stand just east of the keep-out, and the west column's
# response pins east of them, so no pin or crossing wire lies over the PLL.
set keepout_edge [expr {$keepout_size + $keepout_halo}]
set clock_pin_x [expr {$keepout_edge + $clock_pin_offset}]
set bus_start [expr {$clock_pin_x + 2 * $clock_pin_pitch}]
set west_x [snap_up [expr {max($core_margin + $channel, $bus_start - $bus_left)}] $partition_grid_x]
set east_x [snap_down [expr {$west_x + $partition_width + $channel}] $partition_grid_x]

# The west column stands on the keep-out.
set west_y [snap_up [expr {$keepout_edge + $keepout_clearance}] $partition_grid_y]
set row_step [snap_down [expr {$partition_height + $channel}] $partition_grid_y]

# east strip: bin table and event log against the east edge, logic beside them
set strip_x [expr {$east_x + $partition_width + $channel}]
set macro_width 0.0
foreach master_name [list $bin_master $log_master] {
  set master [[ord::get_db] findMaster $master_name]
  set macro_width [expr {max($macro_width, [microns [$master getWidth]])}]
}
set core_right [snap_up [expr {$strip_x + $strip_logic + $macro_width}] $macro_grid_x]
set die_width [expr {$core_right + $core_margin}]

# height from the aspect ratio, and never less than the west column
set west_top [expr {$west_y + $row_step + $partition_height}]
set die_height [expr {max($die_width / $aspect_ratio, $west_top + $channel + $core_margin)}]
set die_height [snap_up $die_height $macro_grid_y]

# The east column stands against the north margin, with the corridor below
# it. The far row's pattern slices then cross only the north row and one
# channel, and the response slices take the corridor, since they arrive
# 200 ps earlier.
set east_y [snap_down [expr {$die_height - $core_margin - $channel - $row_step - $partition_height}] $partition_grid_y]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PLL keep-out: no cells, no M7
set keepout [list 0 0 $keepout_edge $keepout_edge]
create_blockage -region $keepout
odb::dbObstruction_create $block [[$block getTech] findLayer M7] \
  {*}[lmap value $keepout {ord::microns_to_dbu $value}]

# Rows that pass the keep-out start east of it, since the placer and the tap
# insertion see rows, not the blockage.
set row_start [ord::microns_to_dbu [snap_up $keepout_edge $site_width]]
set row_limit [ord::microns_to_dbu $keepout_edge]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_limit || [$box xMin] >= $row_start} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set y [$box yMin]
  set count [expr {([$box xMax] - $row_start) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $row_start $y $orient HORIZONTAL $count $spacing
}

puts [format "outline: die %.3f x %.3f um (%.2f:1), partitions %.3f x %.3f um, columns at x %.3f and %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $west_x $east_x]
