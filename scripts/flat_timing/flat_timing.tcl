# one mode at one corner, both levels flat with their own parasitics
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set instances {u_part0 u_part1 u_part2 u_part3}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier cmp_top

# Parasitics come first, since the budgets count from the mean clock
# arrival that the constraints measure as they are read.
read_spef $::env(TOP_SPEF)
foreach inst $instances {
  read_spef -path $inst $::env(PART_SPEF)
}
set ::SIGNOFF_MODE $mode
# Clocks are propagated from their creation, so that the constraints'
# reference to the mean arrival is measured on the trees.
set ::clock_tree_built 1
set sta_propagate_all_clocks 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst slack of the paths through some of the partitions' pins
proc worst_slack {pins kind} {
  set paths [find_timing_paths -through $pins -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [sta::time_sta_ui $worst]
}

set out [open $report w]
puts $out "mode $mode corner $corner"
set failed 0
foreach kind {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  puts $out [format "worst %s slack %.1f ps" [dict get {max setup min hold} $kind] $worst]
  if {$worst < 0} {
    incr failed
  }
}
foreach inst $instances {
  foreach direction {input output} {
    foreach kind {max min} {
      set slack [worst_slack [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"] $kind]
      set check [dict get {max setup min hold} $kind]
      if {$slack eq ""} {
        puts $out "boundary $inst $direction $check none"
        incr failed
      } else {
        puts $out [format "boundary %s %s %s %.1f" $inst $direction $check $slack]
        if {$slack < 0} {
          incr failed
        }
      }
    }
  }
}
close $out
set stem [string map {.txt.new {} .txt {}} $report]

# mean clock arrival at the registers of each level
# The top is flat but for the partitions, so a divider in the name marks a
# partition's register. Memories and clock gates are no sinks of the tree and
# are left out.
set latencies {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell is_memory] || [get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  set level top
  if {[string first / $name] >= 0} {
    set level [lindex [split $name /] 0]
  }
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    dict lappend latencies $level [expr {($early + $late) / 2}]
  }
}
set means {}
foreach level [list top {*}$instances] {
  if {![dict exists $latencies $level]} {
    error "flat timing: no clock arrival at the clk_core registers of $level in $mode at $corner"
  }
  set times [dict get $latencies $level]
  dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set mean [dict get $means top]
set period [get_property [get_clocks clk_core] period]

# early and late times of clk_core data at a pin, from report_arrival or report_required
proc pin_times {command pin} {
  # The timer refuses a partition pin whose inside net has several loads, as
  # naming more than one pin. Such a pin is taken only where none of its
  # loads has a time, as scan_en held by case analysis.
  set name [get_full_name $pin]
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    if {[get_full_name $load] ne $name} {
      lappend loads $load
    }
  }
  if {[llength $loads] > 1} {
    foreach load $loads {
      sta::with_output_to_variable text {$command -digits 3 $load}
      if {[regexp {\(clk_core [\^v]\) r} $text]} {
        error "flat timing: $name has [llength $loads] loads with times, which the timer gives no time at the pin for"
      }
    }
    return {{} {}}
  }
  sta::with_output_to_variable text {$command -digits 3 $pin}
  set early {}
  set late {}
  foreach {line rise_early rise_late fall_early fall_late} [regexp -all -inline {\(clk_core [\^v]\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach time [list $rise_early $fall_early] {
      if {[string is double -strict $time]} {
        lappend early $time
      }
    }
    foreach time [list $rise_late $fall_late] {
      if {[string is double -strict $time]} {
        lappend late $time
      }
    }
  }
  list $early $late
}

# port groups of the partition
# Functional groups must have paths in func and the scan group in shift.
# Elsewhere a group without paths is written as none.
set port_groups {
  pattern {pat_expect pat_mask}
  response {rsp_valid rsp_data}
  east {rst_n cmp_valid cmp_armed cmp_word cfg_round_trip cnt_req cnt_addr cnt_clear
    sum_valid sum_count sum_first sum_error sum_overrun cnt_rdata cnt_rvalid cnt_busy}
  scan {scan_en scan_in scan_out}
}
set expected [dict get {func {pattern response east} shift {scan}} $mode]

# Times at a pin are those of its net's driver, as the timer gives them for a
# hierarchical pin, so the wire of the boundary net counts to the receiving side.
set table [open ${stem}_groups.txt w]
puts $table "mode $mode corner $corner"
puts $table [format "clk_core period %.1f ps, mean arrival %.1f ps at %d registers of the top" $period $mean [llength [dict get $latencies top]]]
puts $table "times in ps from the mean arrival, delay_max = period - latest, delay_min = -earliest"
puts $table [format "%-8s %-9s %-9s %8s %8s %8s %8s %9s %9s" instance group direction setup hold latest earliest delay_max delay_min]
foreach inst $instances {
  set members {}
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set name [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
    if {$name eq "clk_core"} {
      continue
    }
    set found ""
    dict for {group names} $port_groups {
      if {$name in $names} {
        set found $group
      }
    }
    if {$found eq ""} {
      error "flat timing: $inst/$name is in no port group"
    }
    dict lappend members "$found [get_property $pin direction]" $pin
  }
  foreach row {{pattern input} {response input} {east input} {east output} {scan input} {scan output}} {
    lassign $row group direction
    set pins [dict get $members $row]
    set figures {}
    foreach kind {max min} {
      lappend figures [worst_slack $pins $kind]
    }

    # An input gets its latest and earliest arrival. An output gets the latest
    # time that meets setup and the earliest that meets hold, over all its pins.
    set early {}
    set late {}
    foreach pin $pins {
      lassign [pin_times [dict get {input report_arrival output report_required} $direction] $pin] pin_early pin_late
      lappend early {*}$pin_early
      lappend late {*}$pin_late
    }
    if {$direction eq "input"} {
      set latest [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $mean : ""}]
      set earliest [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $mean : ""}]
      lappend figures $latest $earliest - -
    } else {
      set latest [expr {[llength $late] ? [tcl::mathfunc::min {*}$late] - $mean : ""}]
      set earliest [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] - $mean : ""}]
      lappend figures $latest $earliest \
        [expr {$latest eq "" ? "" : $period - $latest}] [expr {$earliest eq "" ? "" : -$earliest}]
    }

    set line [format "%-8s %-9s %-9s" $inst $group $direction]
    foreach figure $figures width {8 8 8 8 9 9} {
      if {$figure eq ""} {
        set figure none
        if {$group in $expected} {
          incr failed
        }
      }
      if {[string is double -strict $figure]} {
        append line [format " %${width}.1f" $figure]
      } else {
        append line [format " %${width}s" $figure]
      }
    }
    puts $table $line
    foreach slack [lrange $figures 0 1] {
      if {$slack ne "" && $slack < 0} {
        incr failed
      }
    }
  }
}
close $table

# times at every partition pin, for the check against the partition's budgets
# The budgets count from the mean clock arrival at the partition's own
# registers, and an output's figure leaves out the uncertainty, which the
# partition's constraints add again. The uncertainty is read back from the
# worst path from the partitions' sum outputs, which end at the top's registers.
proc uncertainty {path} {
  set clock_edge [expr {[$path target_clk_time] + [$path target_clk_delay]}]
  if {[$path min_max] eq "max"} {
    return [expr {$clock_edge + [$path check_crpr] - [$path margin] - [$path required]}]
  }
  expr {[$path required] - $clock_edge + [$path check_crpr] - [$path margin]}
}

set pins [open ${stem}_pins.txt w]
puts $pins "mode $mode corner $corner"
puts $pins [format "period %.3f" $period]
dict for {level time} $means {
  puts $pins [format "mean %s %.3f %d" $level $time [llength [dict get $latencies $level]]]
}
foreach kind {max min} {
  set outputs [get_pins [lmap inst $instances {string cat $inst /sum_*}]]
  set paths [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "flat timing: no $kind path through the partitions' outputs in $mode at $corner"
  }
  puts $pins [format "uncertainty %s %.3f" $kind [sta::time_sta_ui [uncertainty [lindex $paths 0]]]]
}
foreach inst $instances {
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set name [get_property $pin name]
    if {$name eq "clk_core"} {
      continue
    }
    set direction [get_property $pin direction]
    lassign [pin_times [dict get {input report_arrival output report_required} $direction] $pin] early late
    if {[llength $early] == 0 || [llength $late] == 0} {
      puts $pins "pin $inst $name $direction none"
    } elseif {$direction eq "input"} {
      puts $pins [format "pin %s %s %s %.3f %.3f" $inst $name $direction [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    } else {
      puts $pins [format "pin %s %s %s %.3f %.3f" $inst $name $direction [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
    }
  }
}
close $pins

# clock table of this mode and corner (scripts/flat_timing/clock_table.tcl)
source [file join [file dirname [info script]] clock_table.tcl]
clock_table ${stem}_clocks.txt $mode $corner $instances

report_checks -path_delay max -group_path_count 5 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 > ${stem}_hold.txt
if {$failed > 0} {
  error "flat timing: $failed figures negative or missing in $mode at $corner"
}
