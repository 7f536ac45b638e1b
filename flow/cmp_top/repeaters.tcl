# slice repeaters
# Each slice port gets a buffer just inside the die edge. A bit that crosses
# the other row on M7 gets a second one in the channel between the rows,
# beside the partition pin that it feeds, so that neither stretch of wire
# breaks the slew limit. The repeaters and the M7 stretches are kept as
# placed, and hold repair may still pad the short nets at either end.
set block [ord::get_db_block]
unset_dont_touch [get_nets {pat_expect* pat_mask* rsp_data*}]

proc box_center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$block getDieArea]
set die_middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set inner_north [expr {[microns [$die yMax]] - $core_margin - $repeater_offset}]
set inner_south [expr {[microns [$die yMin]] + $core_margin + $repeater_offset}]

proc output_net {buffer} {
  [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet
}

set crossing 0
set repeaters {}
set crossing_nets {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(pat_expect|pat_mask|rsp_data)\[[0-9]+\]$} $port]} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set port_box [lindex [$bpin getBoxes] 0]
  lassign [box_center $port_box] port_x port_y
  set layer [[$port_box getTechLayer] getName]
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] != 1} {
    error "slice port $port reaches [llength $sinks] pins, expected one partition pin"
  }
  set sink [lindex $sinks 0]
  set sink_pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  lassign [box_center [$sink getBBox]] pin_x pin_y
  set north [expr {$port_y > $die_middle}]
  set name [string map {[ _ ] {}} $port]

  set load $sink_pin
  set port_cell $slice_port_buffer
  if {$layer eq $cross_pin_layer} {
    set y [expr {$north ? $pin_y + $repeater_offset : $pin_y - $repeater_offset}]
    set channel_buffer [insert_buffer -buffer_cell $slice_channel_buffer -load_pins $sink_pin \
      -location [list $pin_x $y] -buffer_name ${name}_channel -net_name ${name}_channel]
    set load [get_pins [get_full_name $channel_buffer]/A]
    lappend repeaters $channel_buffer
    set port_cell $slice_cross_buffer
    incr crossing
  }
  set y [expr {$north ? $inner_north : $inner_south}]
  set port_buffer [insert_buffer -buffer_cell $port_cell -load_pins $load \
    -location [list $port_x $y] -buffer_name ${name}_port -net_name ${name}_port]
  lappend repeaters $port_buffer
  if {$layer eq $cross_pin_layer} {
    lappend crossing_nets [output_net $port_buffer]
  }
}
puts "repeaters: [llength [get_ports {pat_expect* pat_mask* rsp_data*}]] slice ports buffered, $crossing of them also in the channel"

detailed_placement
set crossing_nets [get_nets [lmap net $crossing_nets {$net getName}]]

# Later legalizing moved a channel buffer up to 9 um off its pin where hold
# buffers crowded the channel, which added a detour of 34 um to its M7
# stretch. The repeaters are therefore held where they stand.
foreach repeater $repeaters {
  [$block findInst [get_full_name $repeater]] setPlacementStatus FIRM
}
set_dont_touch $repeaters
set_dont_touch $crossing_nets

# The stretch over the other row can only be on M7, and the estimates before
# global routing take it so where the back end's hook can name a net's
# layers.
if {[llength [info procs route_nets_on]] > 0} {
  route_nets_on $cross_pin_layer $crossing_nets
}

# Two crossing bits on neighbouring tracks over 200 um couple so strongly
# that sign-off's crosstalk took up to 60 ps from their setup, so the
# crossing stretches keep a wider spacing on M7.
create_ndr -name slice_cross -width [list M1:Pad *1] \
  -spacing [list M1:M6 *1 $cross_pin_layer $slice_cross_spacing M8:Pad *1]
foreach net $crossing_nets {
  assign_ndr -ndr slice_cross -net [get_full_name $net]
}
