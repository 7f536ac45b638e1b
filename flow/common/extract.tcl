# parasitics as sign-off extracts them
# Sign-off extracts each level afresh with OpenROAD 26Q2 from the layout's
# DEF, with the kit's rules and via resistances. The layout tool's own
# extraction of the same DEF and rules gives the clock trunks about 10% more
# capacitance, 2.5% less resistance and up to 2.4 times as many segments,
# and sign-off read release 1.7.1's registers 4 to 8 ps later at SS and FF
# than the flow did (run 41). Every stage that times the routed wires
# therefore reads the parasitics from that same extraction, run in a
# process of its own on the DEF that the stage has just written.

# the resistance of each cut layer that sign-off gives the extraction, in ohms
set extraction_cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set extraction_program openroad

# Extracts the DEF into the SPEF and reads it for each scene, or for the
# timer's one corner where there are no scenes.
proc extract_as_signoff {def spef {scenes {}}} {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "foreach lef {$::env(LEF_FILES)} { read_lef \$lef }"
  puts $stream "read_def $def"
  puts $stream "dict for {layer ohms} {$::extraction_cut_resistances} {"
  puts $stream "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $stream "}"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $stream "write_spef $spef"
  close $stream
  set log [file rootname $spef]_extract.log
  if {[catch {exec $::extraction_program -no_splash -no_init -threads 1 -exit $script > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics, see $log"
  }
  # A session that has timed the design without wires refuses to read
  # parasitics until they have been estimated once (route stage). Every net
  # of the SPEF replaces its estimate; the route stage's slack on the read
  # SPEF equals that of a session that reads the SPEF alone.
  estimate_parasitics -placement
  if {[llength $scenes] == 0} {
    read_spef $spef
  } else {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}
