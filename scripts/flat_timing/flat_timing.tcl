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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# worst slack of the paths that cross one side of a partition's boundary
proc boundary_slack {inst direction kind} {
  set pins [get_pins -of_objects [get_cells $inst] -filter "direction == $direction"]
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
      set slack [boundary_slack $inst $direction $kind]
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
report_checks -path_delay max -group_path_count 5 > ${stem}_setup.txt
report_checks -path_delay min -group_path_count 5 > ${stem}_hold.txt
if {$failed > 0} {
  error "flat timing: $failed figures negative or missing in $mode at $corner"
}
