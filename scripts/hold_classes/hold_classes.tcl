read_db $::env(DB_FILE)
set block [ord::get_db_block]
set partition [expr {[$block getName] eq $::env(PARTITION_MASTER)}]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc flop_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        return [$net getName]
      }
    }
  }
  return ""
}

# buffers and the kit's delay cells
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# driver of a net, through hold, port and repair buffers
proc source_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none [$net getName]]
}

# loads of a net, through hold buffers
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

proc is_partition {inst} {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)}
}

proc kind {source load} {
  lassign $source source_type source_object
  lassign $load load_type load_object
  if {$load_type eq "pin"} {
    set load_inst [$load_object getInst]
    set load_pin [[$load_object getMTerm] getName]
    if {[is_partition $load_inst]} {
      if {$source_type eq "port"} {
        return "top input port to partition input"
      }
      return "partition input"
    }
    if {$load_pin eq "SI"} {
      return "shift path (scan input of a flop)"
    }
  } else {
    return "top output port"
  }
  if {$source_type eq "port"} {
    return "top input port to top register"
  }
  if {$source_type eq "pin"} {
    set source_inst [$source_object getInst]
    if {[is_partition $source_inst]} {
      return "partition output to top register"
    }
    set from [flop_clock $source_inst]
    set to [flop_clock $load_inst]
    if {$from ne "" && $to ne "" && [string match *axi* $from] != [string match *axi* $to]} {
      return "clock domain crossing"
    }
    return "top register to top register"
  }
  return "other"
}

# partition classes, in the order of its table
# The partition is classed by the whole cones ahead of and behind each
# buffer, since its flops drive through an inverter from QN and its gated
# inputs pass an AND gate. The top keeps its rule of drivers and loads
# through buffers alone, so that its table stays that of run 18.
set partition_classes [dict create \
  pattern "pattern slice input (pat_*)" \
  response "response slice input (rsp_*)" \
  east "east input (rst_n, cmp_*, cfg_*, cnt_*)" \
  scan_enable "scan enable input (scan_en)" \
  output "output (sum_*, cnt_*)" \
  shift "shift path (scan chain)" \
  register "register to register" \
  register_shift "register to register and shift path, on one net" \
  memory "memory input (fakeram, fakeregfile)"]

proc port_class {name} {
  switch -glob -- $name {
    pat_* { return pattern }
    rsp_* { return response }
    rst_n - cmp_* - cfg_* - cnt_req - cnt_addr* - cnt_clear { return east }
    scan_en { return scan_enable }
    sum_* - cnt_rdata* - cnt_rvalid - cnt_busy { return output }
    scan_in* - scan_out* { return shift }
  }
  error "port $name is in no class"
}

proc is_register {inst} {
  expr {[flop_clock $inst] ne "" || [[$inst getMaster] getType] eq "BLOCK"}
}

# input ports and register outputs that reach a net
proc starts_of {net} {
  set starts {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    set drivers 0
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend starts [list port [$bterm getName]]
        incr drivers
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr drivers
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend starts [list pin $iterm]
        continue
      }
      # tie cells start no path
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
    if {$drivers == 0} {
      lappend starts [list none [$current getName]]
    }
  }
  return $starts
}

# register inputs, memory inputs and output ports that a net reaches
proc ends_of {net} {
  set ends {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend ends [list pin $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $ends
}

proc partition_class {inst input output} {
  set name [$inst getName]

  # by the end of its paths
  set ends {}
  foreach end [ends_of $output] {
    lassign $end type object
    if {$type eq "port"} {
      lappend ends [port_class $object]
    } elseif {[[[$object getInst] getMaster] getType] eq "BLOCK"} {
      lappend ends memory
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend ends shift
    } else {
      lappend ends register
    }
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] == 0} {
    error "hold buffer $name reaches no register, memory or output, so it falls into no class"
  }
  # A flop drives through an inverter from QN both its functional loads and
  # the next flop's scan input, so a buffer on that net ahead of the split
  # delays both (run 40: hold4073 on rsp_data_q[126]). Any other mix of
  # ends is an error.
  if {$ends eq {register shift}} {
    return register_shift
  }
  if {[llength $ends] > 1} {
    error "hold buffer $name ends in more than one class: [join $ends {, }]"
  }
  if {$ends ne "register"} {
    return $ends
  }

  # by the start of its paths
  # An input port names the class even where a register shares the cone.
  # At the gated inputs that register is the reset's, whose paths through
  # the buffer keep 94 ps of hold slack or more at FF, against 8 to 20 ps
  # for the port's.
  set ports {}
  set registers 0
  foreach start [starts_of $input] {
    lassign $start type object
    switch $type {
      port {
        lappend ports [port_class $object]
      }
      pin {
        incr registers
      }
      default {
        error "hold buffer $name is reached from the undriven net $object"
      }
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] > 1} {
    error "hold buffer $name starts in more than one class: [join $ports {, }]"
  }
  if {[llength $ports] == 1} {
    return $ports
  }
  if {$registers == 0} {
    error "hold buffer $name is reached from no port or register, so it falls into no class"
  }
  return register
}

proc buffer_nets {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$input eq "" || $output eq ""} {
    error "hold buffer [$inst getName] has no connected input or output"
  }
  return [list $input $output]
}

set counts [dict create]
set areas [dict create]
if {$partition} {
  foreach key [dict keys $partition_classes] {
    dict set counts $key 0
    dict set areas $key 0.0
  }
}
set database 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr database
  lassign [buffer_nets $inst] input output
  if {$partition} {
    set class [partition_class $inst $input $output]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + [cell_area $inst]}]
    continue
  }
  set source [source_of $input]
  set loads [loads_of $output]
  set kinds [lsort -unique [lmap load $loads {kind $source $load}]]
  if {[llength $kinds] == 0 || "other" in $kinds} {
    error "hold buffer [$inst getName] falls into no class"
  }
  set class [join $kinds " + "]
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + [cell_area $inst]}]
}

set total 0
set total_area 0.0
if {$partition} {
  set keys [dict keys $partition_classes]
} else {
  set keys [lsort [dict keys $counts]]
}
foreach key $keys {
  set name [expr {$partition ? [dict get $partition_classes $key] : $key}]
  puts [format "%6d  %8.2f um2  %s" [dict get $counts $key] [dict get $areas $key] $name]
  incr total [dict get $counts $key]
  set total_area [expr {$total_area + [dict get $areas $key]}]
}
puts [format "%6d  %8.2f um2  hold buffers in all" $total $total_area]
if {$total != $database} {
  error "$total hold buffers classed, against $database in [file tail $::env(DB_FILE)]"
}
puts "hold buffers in the database: $database, each in one class"
