set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# counter pairs
# Pair j (chains 4j to 4j+3) is the even macro j, mirrored so that its pins
# face east, the channel, and the odd macro j facing west. Pairs 0 and 1 form
# the west column, 2 and 3 the east one, with the even pairs in the north row.
set counter [[ord::get_db] findMaster $counter_master]
set counter_width [microns [$counter getWidth]]
set counter_height [microns [$counter getHeight]]
set even_x0 $core_left
set odd_x0 [snap_up [expr {$even_x0 + $counter_width + $pair_channel}] $site_width]
# The two middle macros keep the wide-metal spacing of their M4 blockages apart.
set even_x1 [snap_up [expr {$odd_x0 + $counter_width + $macro_wide_spacing}] $site_width]
set odd_x1 [snap_up [expr {$even_x1 + $counter_width + $pair_channel}] $site_width]
set north_row [snap_down [expr {$core_top - $north_strip - $counter_height}] $macro_grid_y]
set south_row [snap_up [expr {$core_bottom + $south_strip}] $macro_grid_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $counter_master} {
    continue
  }
  if {![regexp $counter_name [string map {\\ {}} [$inst getName]] - bank pair]} {
    error "counter macro [$inst getName] has no bank and index"
  }
  set column [expr {$pair / 2}]
  set y [expr {$pair % 2 == 0 ? $north_row : $south_row}]
  if {$bank == 0} {
    set x [expr {$column == 0 ? $even_x0 : $even_x1}]
    set orient MY
  } else {
    set x [expr {$column == 0 ? $odd_x0 : $odd_x1}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# alignment buffer
# Macro j holds chains 4j to 4j+3 and stands flush with the north edge under
# its quarter of the pattern pins, pins facing west.
set columns_left $even_x0
set columns_right [expr {$odd_x1 + $counter_width}]
set quarter [expr {($columns_right - $columns_left) / 4}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} {
    continue
  }
  if {![regexp $buffer_name [string map {\\ {}} [$inst getName]] - index]} {
    error "alignment macro [$inst getName] has no index"
  }
  set master [$inst getMaster]
  set x [expr {$columns_left + ($index + 0.5) * $quarter - [microns [$master getWidth]] / 2}]
  set y [expr {$core_top - [microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
