# slack of the ends of a metal-only ECO, in one mode, from given parasitics
source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $::env(DB_FILE)
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set ends {}
set stream [open $::env(ECO_LIST)]
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "end"} {
    lappend ends [lindex $line 1]
  }
}
close $stream
if {[llength $ends] == 0} {
  error "paths: $::env(ECO_LIST) names no end"
}

set stream [open $::env(REPORT) w]
puts $stream [format "%-6s %-44s %9s %9s %9s %9s" mode end "setup SS" "setup FF" "hold SS" "hold FF"]
foreach end $ends {
  set pin [get_pins $end]
  set row {}
  foreach {delay scene} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
    if {[llength $paths] == 0} {
      lappend row "-"
    } else {
      lappend row [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  puts $stream [format "%-6s %-44s %9s %9s %9s %9s" $::env(MODE) $end {*}$row]
  foreach {delay scene} {max slow min fast} {
    set name [regsub -all {[^A-Za-z0-9_.]+} $end _]
    report_checks -to $pin -path_delay $delay -scenes $scene -fields {slew cap} -digits 1 > [file rootname $::env(REPORT)]_$name.$delay.txt
  }
}
close $stream
set stream [open $::env(REPORT)]
puts [read $stream]
close $stream
