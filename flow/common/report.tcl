# arrival at each clock pin of a clock, midway between early and late
proc clock_arrivals {clock scene pins} {
  set found {}
  set head "($clock ^) r "
  foreach pin $pins {
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[sta::sta_to_db_inst [$pin instance]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[sta::is_clock $pin]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc negative_sum {paths} {
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + min(0.0, [get_property $path slack])}]
  }
  return $sum
}

# summary of a stage: cells, slack at each scene, and the clock tree
proc report_stage {stage} {
  set lines {}
  set block [ord::get_db_block]

  set cells 0
  set physical 0
  set hold_buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      incr physical
      continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match macro_clkbuf* [$inst getName]]} {
      incr clock_buffers
    }
  }
  sta::with_output_to_variable area {report_design_area}
  lappend lines [format "%-22s %s" stage $stage]
  lappend lines [format "%-22s %d, with %d clock and %d hold buffers, and %d taps and fillers" cells $cells $clock_buffers $hold_buffers $physical]
  lappend lines [format "%-22s %s" area [string trim $area]]

  foreach scene $::scenes {
    set setup [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set hold [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst_setup [get_property [find_timing_paths -path_delay max -scenes $scene] slack]
    set worst_hold [get_property [find_timing_paths -path_delay min -scenes $scene] slack]
    lappend lines [format "%-22s WNS %7.1f ps  TNS %9.1f ps  %d endpoints fail" "setup $scene" $worst_setup [negative_sum $setup] [llength $setup]]
    lappend lines [format "%-22s WNS %7.1f ps  TNS %9.1f ps  %d endpoints fail" "hold $scene" $worst_hold [negative_sum $hold] [llength $hold]]
  }

  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      continue
    }
    set name [get_name $clock]
    set registers [register_clock_pins $clock]
    set macros [macro_clock_pins]
    set slew 0.0
    foreach pin [concat $registers $macros] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    foreach scene $::scenes {
      set times [dict values [clock_arrivals $name $scene $registers]]
      set average [mean $times]
      set line [format "%-22s mean %6.1f ps  range %6.1f to %6.1f ps  skew %5.1f ps" "insertion $name $scene" \
        $average [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      lappend lines $line
      if {[llength $macros] > 0} {
        set leads [lmap time [dict values [clock_arrivals $name $scene $macros]] {expr {$average - $time}}]
        lappend lines [format "%-22s %d pins  %5.1f to %5.1f ps ahead of the registers' mean" "macros $name $scene" \
          [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      }
    }
    lappend lines [format "%-22s %5.1f ps at the slow corner" "clock pin slew $name" $slew]
  }

  set summary $::reports/${stage}_summary.txt
  set stream [open $summary w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]

  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > $::reports/${stage}_setup.txt
  foreach scene $::scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 20 > $::reports/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.txt
}
