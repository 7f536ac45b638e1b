# partitions: u_part0 south-west, u_part1 north-west, u_part2 south-east,
# u_part3 north-east, all in R0
set partition_place {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  if {![regexp $partition_name [$inst getName] - index]} {
    error "partition [$inst getName] has no index"
  }
  set x [expr {$index < 2 ? $west_x : $east_x}]
  set y [expr {($index < 2 ? $west_y : $east_y) + ($index % 2) * $row_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  dict set partition_place $index $inst
}
if {[dict size $partition_place] != 4} {
  error "found [dict size $partition_place] partitions, expected 4"
}

# bin table against the east edge above the south margin, event log above it,
# both in R0 so that their pins face the logic in the strip
set core [$block getCoreArea]
set y [snap_up [expr {[microns [$core yMin]] + $channel}] $macro_grid_y]
foreach master_name [list $bin_master $log_master] {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      continue
    }
    set x [snap_down [expr {$core_right - [microns [$master getWidth]]}] $macro_grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set y [snap_up [expr {$y + [microns [$master getHeight]] + $macro_gap}] $macro_grid_y]
    incr found
  }
  if {$found != 1} {
    error "found $found instances of $master_name, expected 1"
  }
}
set macros_top $y

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
