# environment: DB_FILE, FAULT and OUT, the planted database
read_db $::env(DB_FILE)
set block [ord::get_db_block]

proc first_hold {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    error "$::env(DB_FILE) holds no hold buffer"
  }
  return [$::block findInst [lindex [lsort -dictionary $names] 0]]
}

proc pin_net {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm is${direction}Signal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no $direction net"
}

switch $::env(FAULT) {
  no_class {
    # a hold buffer beside the first, driving nothing
    set model [first_hold]
    set planted [odb::dbInst_create $block [$model getMaster] hold_planted]
    set output [odb::dbNet_create $block hold_planted_out]
    foreach iterm [$planted getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [pin_net $model Input]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
  }
  two_classes {
    # An input pin of a memory is moved onto the output of a hold buffer
    # that drives one scan input SI alone, so that the buffer ends at a
    # shift path and a memory.
    set buffer ""
    foreach inst [$block getInsts] {
      if {![string match hold* [$inst getName]] || [llength [[pin_net $inst Output] getITerms]] != 2} {
        continue
      }
      foreach iterm [[pin_net $inst Output] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set buffer $inst
          break
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer eq ""} {
      error "no hold buffer drives a scan input SI directly"
    }
    set moved ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && ![string match *clk* [[$iterm getMTerm] getName]]} {
          set moved $iterm
          break
        }
      }
      if {$moved ne ""} {
        break
      }
    }
    if {$moved eq ""} {
      error "no memory input pin found"
    }
    [$moved getInst] setDoNotTouch 0
    $moved disconnect
    $moved connect [pin_net $buffer Output]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT)
