set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [microns [$die yMax]]
set die_bottom [microns [$die yMin]]

suppress_message PPL 70

proc on_track {x} {
  expr {$::m5_offset + round(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch}
}

# span of the counter columns
set columns_left 1e9
set columns_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $counter_master} {
    set columns_left [expr {min($columns_left, [microns [[$inst getBBox] xMin]])}]
    set columns_right [expr {max($columns_right, [microns [[$inst getBBox] xMax]])}]
  }
}
set columns_middle [expr {($columns_left + $columns_right) / 2}]
set chains [expr {[llength [get_ports pat_expect*]] / 8}]

# pattern pins by chain, west to east
# Each bit's expected data and mask pins stand side by side.
set count [expr {16 * $chains}]
set x0 [on_track [expr {$columns_middle - ($count - 1) * $pattern_pitch / 2}]]
for {set bit 0} {$bit < 8 * $chains} {incr bit} {
  set x [expr {$x0 + 2 * $bit * $pattern_pitch}]
  place_pin -pin_name "pat_expect\[$bit\]" -layer $top_pin_layer -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pattern_pitch}]
  place_pin -pin_name "pat_mask\[$bit\]" -layer $top_pin_layer -location [list $x $die_top] -force_to_die_boundary
}

# delayed tag at the east end of the north edge
set x [on_track [expr {$columns_right + $tag_pitch * 4}]]
set tag [list cmp_valid cmp_armed]
for {set bit 0} {$bit < [llength [get_ports cmp_word*]]} {incr bit} {
  lappend tag "cmp_word\[$bit\]"
}
foreach port $tag {
  place_pin -pin_name $port -layer $top_pin_layer -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $tag_pitch}]
}

# response pins by chain, west to east
set count [expr {8 * $chains + 1}]
set x0 [on_track [expr {$columns_middle - ($count - 1) * $response_pitch / 2}]]
for {set bit 0} {$bit < 8 * $chains} {incr bit} {
  set x [expr {$x0 + $bit * $response_pitch}]
  place_pin -pin_name "rsp_data\[$bit\]" -layer $top_pin_layer -location [list $x $die_bottom] -force_to_die_boundary
}
set x [expr {$x0 + 8 * $chains * $response_pitch}]
place_pin -pin_name rsp_valid -layer $top_pin_layer -location [list $x $die_bottom] -force_to_die_boundary

# east edge, each bus in bit order
set east {}
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] > 0} {
    continue
  }
  set name [$bterm getName]
  lappend east $name
  if {[regexp {^(.*)\[([0-9]+)\]$} $name - bus bit]} {
    dict lappend buses $bus $bit
  }
}
# The east pins stand where release 1.3 put them (east_pins.txt, taken from
# release 1.4's layout, which kept them), since the pin placer's result
# follows the netlist and the top's layout and budgets rest on them. Without
# the table the pin placer places them.
set east_table $::env(DESIGN_DIR)/east_pins.txt
if {[file exists $east_table]} {
  set stream [open $east_table]
  set placed {}
  foreach line [split [read $stream] \n] {
    if {[string match {#*} $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x y
    if {$name ni $east} {
      error "pins: $name of $east_table is no unplaced port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
  }
  close $stream
  set missing [lmap name $east {expr {$name in $placed ? [continue] : $name}}]
  if {[llength $missing] > 0} {
    error "pins: [llength $missing] east ports not in $east_table, first [lindex $missing 0]"
  }
  puts "pins: [llength $placed] east pins from $east_table"
} else {
  set_io_pin_constraint -pin_names $east -region right:*
  dict for {bus bits} $buses {
    set_io_pin_constraint -pin_names [lmap bit [lsort -integer $bits] {string cat $bus "\[$bit\]"}] -group -order
  }
  place_pins -hor_layers $edge_pin_layer -ver_layers $top_pin_layer -min_distance $east_pin_spacing
}
