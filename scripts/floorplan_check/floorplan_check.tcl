set here [file dirname [file normalize [info script]]]
set passed 0
set failed 0

proc pass {name figure} {
  puts "PASS $name: $figure"
  incr ::passed
}

proc fail {name figure} {
  puts "FAIL $name: $figure"
  incr ::failed
}

proc verdict {name ok figure} {
  if {$ok} {
    pass $name $figure
  } else {
    fail $name $figure
  }
}

# A check that stops on an error fails with the error as its figure, so a
# missing object never passes unseen.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    fail $name [lindex [split $message \n] 0]
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# inputs
set inputs_ok 1
foreach variable {LEF_FILES LIBERTY_FILES DEF_FILE SETTINGS_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail inputs "$variable is not set"
    set inputs_ok 0
  }
}
if {!$inputs_ok} {
  finish
}
foreach path [concat $::env(LEF_FILES) $::env(LIBERTY_FILES) [list $::env(DEF_FILE) $::env(SETTINGS_FILE)]] {
  if {![file readable $path]} {
    fail inputs "$path is missing"
    set inputs_ok 0
  }
}
if {!$inputs_ok} {
  finish
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# The flow's settings are read in an interpreter of their own, so that they
# cannot clash with the names of this script.
set settings [interp create]
$settings eval [list source $::env(SETTINGS_FILE)]

proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    error "the flow's settings have no $name"
  }
  $::settings eval [list set $name]
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc plain {name} {
  string map {\\ {}} $name
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc area_um2 {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# pins
proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc port_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "port [$bterm getName] is not placed"
  }
  return $boxes
}

proc port_side {bterm} {
  set box [lindex [port_boxes $bterm] 0]
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  return inside
}

proc port_x {bterm} {
  set box [lindex [port_boxes $bterm] 0]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc signal_ports {} {
  lmap bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bterm
  }
}

proc ports_matching {expression} {
  lmap bterm [$::block getBTerms] {
    if {![regexp $expression [$bterm getName]]} {
      continue
    }
    set bterm
  }
}

# bits of a bus, by index
proc bus_ports {bus} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] - base bit] && $base eq $bus} {
      dict set bits $bit $bterm
    }
  }
  if {[dict size $bits] == 0} {
    error "no port of bus $bus"
  }
  return $bits
}

proc wrong_side {bterms side} {
  set wrong {}
  foreach bterm $bterms {
    set found [port_side $bterm]
    if {$found ne $side} {
      lappend wrong "[$bterm getName] on the $found edge"
    }
  }
  return $wrong
}

proc least_pitch {bterms} {
  set xs [lsort -real [lmap bterm $bterms {port_x $bterm}]]
  set least 1e9
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set least [expr {min($least, [lindex $xs $i] - [lindex $xs $i-1])}]
  }
  return $least
}

# chains west to east, chain c on bits 8c to 8c+7
proc chain_order {buses} {
  set spans {}
  foreach bus $buses {
    dict for {bit bterm} [bus_ports $bus] {
      set chain [expr {$bit / 8}]
      set x [port_x $bterm]
      if {[dict exists $spans $chain]} {
        lassign [dict get $spans $chain] west east
        dict set spans $chain [list [expr {min($west, $x)}] [expr {max($east, $x)}]]
      } else {
        dict set spans $chain [list $x $x]
      }
    }
  }
  set chains [lsort -integer [dict keys $spans]]
  foreach chain [lrange $chains 0 end-1] {
    set next [expr {$chain + 1}]
    if {![dict exists $spans $next]} {
      return "no pins of chain $next"
    }
    if {[lindex [dict get $spans $chain] 1] >= [lindex [dict get $spans $next] 0]} {
      return "chain $chain reaches x [format %.3f [lindex [dict get $spans $chain] 1]] um, east of chain $next"
    }
  }
  return ""
}

proc highest_pin_layer {} {
  set highest 0
  set name ""
  foreach bterm [signal_ports] {
    foreach box [port_boxes $bterm] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $highest} {
        set highest $level
        set name [$bterm getName]
      }
    }
  }
  list $highest $name
}

# signal layers as the router takes them, such as M2-M6, within M1 to the
# specification's highest layer
proc check_signal_layers {highest} {
  set layers [setting signal_layers]
  set fits [regexp {^M([0-9]+)-M([0-9]+)$} $layers - low high]
  verdict settings_routing_layers [expr {$fits && $low >= 1 && $high == $highest}] \
    "signal_layers $layers, the specification's M1 to M$highest"
}

proc check_pin_layers {top_level} {
  lassign [highest_pin_layer] level name
  verdict pin_layers [expr {$level <= $top_level}] \
    "highest signal pin on M$level ($name), limit M$top_level"
}

# utilization of cells, taps and macros over the core
proc placed_utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  expr {100.0 * $area / $core_area}
}

source $here/scan.tcl

switch [$block getName] {
  cmp_part {
    source $here/part.tcl
  }
  cmp_top {
    source $here/top.tcl
  }
  default {
    fail inputs "[$block getName] is neither cmp_part nor cmp_top"
  }
}

finish
