set cell_kinds {}

# buffers and inverters pass a scan or clock path, clock gates a clock path
proc cell_kind {master} {
  set name [$master getName]
  if {![dict exists $::cell_kinds $name]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind passing
      } elseif {[get_property $cell is_clock_gate]} {
        set kind gate
      }
    }
    dict set ::cell_kinds $name $kind
  }
  dict get $::cell_kinds $name
}

# registers of this level, macros and partitions aside; the spare flops
# (spare_g*), whose scan input and enable are tied, apart
set registers {}
set spare_registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isBlock] || [cell_kind [$inst getMaster]] eq "gate"} {
    continue
  }
  if {[string match spare_g* [$inst getName]]} {
    dict set spare_registers [$inst getName] $inst
    continue
  }
  dict set registers [$inst getName] $inst
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  $inst findITerm CLK
}

# The scan inputs, scan ports and partition scan pins that a net reaches
# through buffers and inverters. Functional loads are left out.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        if {[string match {scan_in*} $pin]} {
          lappend sinks [list block $inst $pin]
        }
      } elseif {$pin eq "SI" && ([dict exists $::registers [$inst getName]]
                                 || [dict exists $::spare_registers [$inst getName]])} {
        lappend sinks [list flop $inst]
      } elseif {[cell_kind [$inst getMaster]] eq "passing"} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# chain k from scan_in[k] to scan_out[k], with its flops and partition pins
proc walk_chain {index} {
  set flops {}
  set crossings {}
  set on_chain {}
  set net [[port "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }
  set where "scan_in\[$index\]"
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      error "breaks after $where"
    }
    if {[llength $sinks] > 1} {
      error "forks after $where into [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          error "ends at $object after $where"
        }
        break
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          error "loops back to [plain $name]"
        }
        dict set on_chain $name 1
        lappend flops $object
        set where [plain $name]
        set output [$object findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "breaks at $where, whose QN is open"
        }
        set net [$output getNet]
      }
      block {
        lappend crossings "[$object getName]/$pin"
        set out [string map {scan_in scan_out} $pin]
        set output [$object findITerm $out]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          error "breaks at [$object getName]/$out"
        }
        set net [$output getNet]
        set where "[$object getName]/$out"
      }
    }
  }
  list $flops $crossings
}

# every register on exactly one chain, and no spare flop on any
proc check_coverage {chains} {
  set count {}
  set chained_spares {}
  dict for {index flops} $chains {
    foreach inst $flops {
      if {[dict exists $::spare_registers [$inst getName]]} {
        lappend chained_spares [plain [$inst getName]]
        continue
      }
      dict incr count [$inst getName]
    }
  }
  set missing {}
  set doubled {}
  dict for {name inst} $::registers {
    if {![dict exists $count $name]} {
      lappend missing [plain $name]
    } elseif {[dict get $count $name] > 1} {
      lappend doubled [plain $name]
    }
  }
  set figure "[dict size $count] of [dict size $::registers] flops on one chain each"
  if {[llength $missing] > 0} {
    append figure ", [llength $missing] on none (first [lindex $missing 0])"
  }
  if {[llength $doubled] > 0} {
    append figure ", [llength $doubled] on two or more (first [lindex $doubled 0])"
  }
  append figure ", [expr {[dict size $::spare_registers] - [llength $chained_spares]}] spare flops on none"
  if {[llength $chained_spares] > 0} {
    append figure ", [llength $chained_spares] spare flops on a chain (first [lindex $chained_spares 0])"
  }
  verdict scan_coverage [expr {[llength $missing] == 0 && [llength $doubled] == 0 && [llength $chained_spares] == 0}] $figure
}

# A synchronizer's first stage may go metastable, so its output must reach
# nothing but the second stage outside shift, and never a scan port.
proc check_chain_ends {chains} {
  set ends {}
  set bad {}
  dict for {index flops} $chains {
    if {[llength $flops] == 0} {
      continue
    }
    set last [plain [[lindex $flops end] getName]]
    if {[regexp {\.stage1\M} $last]} {
      lappend bad "chain $index ends on $last"
    }
    lappend ends $index
  }
  if {[llength $bad] > 0} {
    fail scan_chain_ends "[join $bad {, }], a synchronizer's first stage"
  } else {
    pass scan_chain_ends "[llength $ends] chains end on no synchronizer's first stage"
  }
}

# The longest chain sets the shift time, so the chains of one clock are held
# within 4 flops of each other.
set chain_spread_limit 4

proc check_balance {name chains indices} {
  set lengths [lmap index $indices {llength [dict get $chains $index]}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict $name [expr {$spread <= $::chain_spread_limit}] \
    "lengths [join $lengths {, }], spread $spread flops, limit $::chain_spread_limit"
}

set clock_sources {}

# clock port of a register, through buffers, inverters and clock gates
proc clock_of {inst} {
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set path {}
  set source ""
  for {set step 0} {$step < 64} {incr step} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
      set source [dict get $::clock_sources $name]
      break
    }
    lappend path $name
    set bterms [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        continue
      }
      set bterm
    }]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set next "NULL"
    switch [cell_kind [$cell getMaster]] {
      passing {
        foreach other [$cell getITerms] {
          if {[$other isInputSignal]} {
            set next $other
          }
        }
      }
      gate {
        set next [clock_pin $cell]
      }
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  foreach name $path {
    dict set ::clock_sources $name $source
  }
  return $source
}
