# A fence keeps other cells out of its box, so each one covers only what its
# members need and leaves room in the channels for repeaters.
proc fence {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $insts] {*}$box]
}

set stages {}
set summary {}
set summary_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_stage\[([0-3])\]\.u_stage\.} $name - index]} {
    dict lappend stages $index $inst
  } elseif {[string match {u_summary_input.*} $name]} {
    lappend summary $inst
    set master [$inst getMaster]
    set summary_area [expr {$summary_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Each partition's stage registers stand in the half of the channel along its
# east edge, between the columns for the west column and beside the strip for
# the east one, so that every partition has the same short share of each
# port path.
dict for {index inst} $partition_place {
  if {![dict exists $stages $index]} {
    error "no stage registers found for [$inst getName]"
  }
  set box [$inst getBBox]
  set left [microns [$box xMax]]
  fence stage$index [list $left [microns [$box yMin]] [expr {$left + $channel / 2}] [microns [$box yMax]]] \
    [dict get $stages $index]
}

# The summary input registers stand in the east strip, level with the middle
# of the die, so that the long run from the west column falls in the stage
# cycle, which has no logic, and the domain sums that follow stay short.
set height [expr {$summary_area / $fence_density / $strip_logic}]
fence summary [list $strip_x [expr {($die_height - $height) / 2}] [expr {$strip_x + $strip_logic}] [expr {($die_height + $height) / 2}]] \
  $summary
