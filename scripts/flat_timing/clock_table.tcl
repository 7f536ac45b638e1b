# clock table of one mode at one corner, sourced by flat_timing.tcl once the
# constraints are read on both levels' parasitics
# For each partition instance it gives the mean clock arrival over the
# instance's registers, the mean over the top's registers that exchange data
# with it, and the signed offset (instance later is positive); for clk_axi
# the mean over its registers against the clk_core registers that exchange
# data with them; and the reference pins, flat timing's (the register nearest
# the mean over all registers, as the constraints pick it on the flat
# design) and the one that the top's own sign-off picks (nearest the mean
# over the top's registers alone, the partitions being macros there), each
# with its early and late arrival. Arrivals are midway between early and late
# and count from the clock's edge, in ps. Memories and clock gates are no
# sinks of the tree and are left out, as the constraints leave them out.

# {pin {level clock early late}} of every rising-edge register
proc clock_table_registers {} {
  set found {}
  foreach clock {clk_core clk_axi} {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
        continue
      }
      set name [get_full_name $cell]
      set level top
      if {[string first / $name] >= 0} {
        set level [lindex [split $name /] 0]
      }
      sta::with_output_to_variable text {report_arrival -digits 3 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock table: no $clock arrival at [get_full_name $pin]"
      }
      dict set found [get_full_name $pin] [list $level $clock $early $late]
    }
  }
  return $found
}

proc clock_table_mean {registers pins} {
  set times [lmap pin $pins {
    lassign [dict get $registers $pin] level clock early late
    expr {($early + $late) / 2}
  }]
  if {[llength $times] == 0} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the register nearest the mean of some registers
proc clock_table_nearest {registers pins} {
  set mean [clock_table_mean $registers $pins]
  set best ""
  set gap ""
  foreach pin [lsort $pins] {
    lassign [dict get $registers $pin] level clock early late
    set off [expr {abs(($early + $late) / 2 - $mean)}]
    if {$gap eq "" || $off < $gap} {
      set gap $off
      set best $pin
    }
  }
  return $best
}

# clock pins of the registers of some clock among the startpoints and
# endpoints of the data paths through some pins
proc clock_table_partners {registers pins clock level} {
  set cells {}
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
  }
  foreach pin [get_fanout -from $pins -flat -endpoints_only] {
    lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
  }
  set found {}
  foreach cell [lsort -unique $cells] {
    # the registers' clock pins are all named CLK in the kit
    set pin $cell/CLK
    if {[dict exists $registers $pin]} {
      lassign [dict get $registers $pin] pin_level pin_clock
      if {$pin_level eq $level && $pin_clock eq $clock} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc clock_table {file mode corner instances} {
  set registers [clock_table_registers]
  set by_level {}
  dict for {pin row} $registers {
    lassign $row level clock
    dict lappend by_level "$level $clock" $pin
  }
  set all_core [concat {*}[lmap key [dict keys $by_level] {
    if {[lindex $key 1] ne "clk_core"} continue
    dict get $by_level $key
  }]]
  set top_core [dict get $by_level "top clk_core"]
  set top_axi [dict get $by_level "top clk_axi"]

  set out [open $file w]
  puts $out "clock table, mode $mode corner $corner"
  puts $out "arrivals in ps from the clock's edge, midway between early and late; offset = first mean - second mean"
  puts $out [format "%-8s %-8s %9s %6s %9s %6s %8s %8s" row clock mean count partners count offset to_top]
  set top_mean [clock_table_mean $registers $top_core]
  puts $out [format "%-8s %-8s %9.1f %6d %9s %6s %8s %8s" top clk_core $top_mean [llength $top_core] - - - -]
  foreach inst $instances {
    set own [dict get $by_level "$inst clk_core"]
    set mean [clock_table_mean $registers $own]
    set partners [clock_table_partners $registers \
      [get_pins -of_objects [get_cells $inst] -filter "name != clk_core"] clk_core top]
    set partner_mean [clock_table_mean $registers $partners]
    if {$partner_mean eq ""} {
      error "clock table: no top register exchanges data with $inst"
    }
    puts $out [format "%-8s %-8s %9.1f %6d %9.1f %6d %8.1f %8.1f" $inst clk_core $mean [llength $own] \
      $partner_mean [llength $partners] [expr {$mean - $partner_mean}] [expr {$mean - $top_mean}]]
  }
  set axi_mean [clock_table_mean $registers $top_axi]
  set axi_pins {}
  foreach pin $top_axi {
    lappend axi_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects [get_pins $pin]] -filter "name != CLK"]
  }
  set partners [clock_table_partners $registers $axi_pins clk_core top]
  set partner_mean [clock_table_mean $registers $partners]
  if {$partner_mean eq ""} {
    error "clock table: no clk_core register exchanges data with clk_axi's registers"
  }
  puts $out [format "%-8s %-8s %9.1f %6d %9.1f %6d %8.1f %8.1f" top clk_axi $axi_mean [llength $top_axi] \
    $partner_mean [llength $partners] [expr {$axi_mean - $partner_mean}] [expr {$axi_mean - $top_mean}]]

  # reference pins
  puts $out "reference pins: early and late arrival, and the mean they stand for"
  foreach {name pins} [list flat $all_core top_signoff $top_core axi_top_signoff $top_axi] {
    set pin [clock_table_nearest $registers $pins]
    lassign [dict get $registers $pin] level clock early late
    puts $out [format "reference %-15s %-8s %-8s %9.1f %9.1f %9.1f %s" $name $level $clock $early $late \
      [clock_table_mean $registers $pins] $pin]
  }
  close $out

  # every register and the partitions' clock pins, for the record and the
  # comparison of two extractions
  set out [open [string map {.txt _registers.txt} $file] w]
  puts $out "pin level clock early late"
  dict for {pin row} $registers {
    puts $out "$pin $row"
  }
  foreach inst $instances {
    sta::with_output_to_variable text {report_arrival -digits 3 [get_pins $inst/clk_core]}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock table: no clk_core arrival at $inst/clk_core"
    }
    puts $out "$inst/clk_core clock_pin clk_core $early $late"
  }
  close $out
}
