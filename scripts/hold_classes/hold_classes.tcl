# Counts the hold buffers of a routed level by the kind of path that each
# one delays, from the driver ahead of its chain and the loads behind it.
read_db $::env(DB_FILE)
set block [ord::get_db_block]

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

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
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

set counts [dict create]
set chains 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  # each chain once, from its first buffer
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
    }
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  set source [source_of $input]
  set loads [loads_of $output]
  set kinds [lsort -unique [lmap load $loads {kind $source $load}]]
  set key [join $kinds " + "]
  dict incr counts $key
}

set total 0
foreach key [lsort [dict keys $counts]] {
  puts [format "%6d  %s" [dict get $counts $key] $key]
  incr total [dict get $counts $key]
}
puts [format "%6d  hold buffers in all" $total]
