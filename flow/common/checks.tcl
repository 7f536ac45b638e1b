proc check_constraints {stage} {
  set report $::reports/$stage.constraints.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  if {[file size $report] > 0} {
    error "$stage: the constraints leave endpoints or clocks open, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set track [ord::microns_to_dbu $::macro_track_pitch]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient], which takes its pins off the tracks"
    }
    if {[$box yMin] % $track != 0} {
      lappend faults "$name stands at y [microns [$box yMin]], off the pin tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "unconnected supply pins:\n[join [lrange $open 0 19] \n]"
  }
}
