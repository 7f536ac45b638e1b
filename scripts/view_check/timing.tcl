# one corner, either the routed partition (layout) or its timing view (view)
set side $::env(SIDE)
set figures $::env(FIGURES)

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
if {$side eq "layout"} {
  read_db $::env(DB_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
}

# The SDC comes after the parasitics, since its budgets count from the mean
# clock arrival that it measures as it is read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc signal_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction"] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend ports $port
    }
  }
  return $ports
}

# earliest and latest register clock arrival, with the view's internal latency
proc clock_latency {} {
  with_output_to_variable text {
    report_clock_latency -clock [all_clocks] -include_internal_latency -digits 2
  }
  set rise [string range $text [string first "rise -> rise" $text] end]
  set pins [regexp -all -inline -line {network latency (\S+)$} $rise]
  regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise - early late
  list $early [lindex $pins 1] $late [lindex $pins 3]
}

set out [open $figures.new w]

# clock to output
foreach port [signal_ports output] {
  set name [get_full_name $port]
  foreach kind {max min} {
    set ends [find_timing_paths -to $port -path_delay $kind]
    if {[llength $ends] == 0} {
      puts $out "output $kind $name none"
    } else {
      puts $out "output $kind $name [ps [[lindex $ends 0] data_arrival_time]]"
    }
  }
}

# Inputs are compared by the required time at the port, counted from the
# clock edge at the clock port, since the budgets start at the mean clock
# arrival in the layout and at the clock port in the view.
foreach port [signal_ports input] {
  set name [get_full_name $port]
  foreach kind {max min} check {setup hold} sign {1 -1} {
    set ends [find_timing_paths -from $port -path_delay $kind]
    if {[llength $ends] == 0} {
      puts $out "input $check $name none"
      continue
    }
    set end [lindex $ends 0]
    set arrival [sta::time_sta_ui [[lindex [$end points] 0] arrival]]
    set slack [sta::time_sta_ui [$end slack]]
    set required [expr {$arrival + $sign * $slack}]
    puts $out [format "input %s %s %.2f %.2f" $check $name $required $arrival]
  }
}

# clock insertion, derated and then nominal
lassign [clock_latency] early early_pin late late_pin
puts $out "clock early $early $early_pin"
puts $out "clock late $late $late_pin"
unset_timing_derate
lassign [clock_latency] early early_pin late late_pin
puts $out "clock early_nominal $early $early_pin"
puts $out "clock late_nominal $late $late_pin"

close $out
file rename -force $figures.new $figures
