# partition input budgets
# The partition's view asks less at most inputs than the partition's
# budgets, so repair would leave the top's routes to the partition's own
# margins. Each input pin gets a maximum delay at SS and a minimum delay at
# FF that move its check to the latest and earliest arrival that its budget
# allows, counted from the mean clock arrival at the partition's registers.
# scan_en keeps its multicycle path.
proc partition_input_budgets {kind} {
  global partition_master partition_insertion partition_input_minimum partition_input_maximum
  global hold_margin eco_hold_margin partition_hold_margin
  source $::env(PART_BUDGETS)
  set scene [dict get {max slow min fast} $kind]
  set limits [dict get [list max $partition_input_maximum min $partition_input_minimum] $kind]
  set period [sta::time_sta_ui [[get_clocks clk_core] period]]
  set pins {}
  set targets {}
  foreach partition [get_cells -filter "ref_name == $partition_master" *] {
    set clock_pin [get_pins [get_full_name $partition]/clk_core]
    sta::with_output_to_variable text {report_arrival -scene $scene -digits 3 $clock_pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "budgets: no clock arrival at [get_full_name $clock_pin]"
    }
    set registers [expr {($early + $late) / 2 + [dict get $partition_insertion $scene]}]
    foreach pin [get_pins -of_objects $partition -filter "direction == input"] {
      set name [regsub {\[[0-9]+\]$} [get_property $pin name] {}]
      if {$name in {clk_core scan_en}} {
        continue
      }
      set limit ""
      foreach {pattern value} $limits {
        if {[string match $pattern $name]} {
          set limit $value
          break
        }
      }
      if {$limit eq ""} {
        error "budgets: no budget for [get_full_name $pin]"
      }
      if {$kind eq "max" && [info exists ::partition_max_margin]} {
        set limit [expr {$limit - $::partition_max_margin}]
      }
      lappend pins $pin
      dict set targets [get_full_name $pin] [expr {$registers + $limit}]
    }
  }

  # The ECO pads what misses up to its own margin. A minimum budget behind
  # one of the top's registers is held with partition_hold_margin in hand,
  # since flat timing reads such paths up to 3 ps below the flow. One behind
  # a top input port needs only the ordinary margin on sign-off's arrival,
  # because flat timing counts the port delays from the mean clock arrival
  # over all registers, which at FF lies some 15 ps after the top's own
  # registers, from which the flow counts them; partition_min_port_offset
  # takes that much of it off the target, since the top's own sign-off does
  # not read these budgets and the partition's view keeps its hold. The
  # earlier port delay of the SDC's layout mode is taken back out of it.
  # A second call replaces the first one's delays: each is counted from the
  # check's own required time, which a delay left in place would move (the
  # ECO calls the maximum without margin for hold repair and with it for the
  # steps that trade setup).
  foreach pin $pins {
    unset_path_exceptions -[dict get {max setup min hold} $kind] -to $pin
  }
  set count 0
  set short 0
  foreach path [find_timing_paths -to $pins -path_delay $kind -scenes $scene -endpoint_path_count 1 -group_path_count [llength $pins]] {
    set pin [$path pin]
    set target [dict get $targets [get_full_name $pin]]
    set required [sta::time_sta_ui [$path required]]
    if {$kind eq "max"} {
      set delay [expr {$period + $target - $required}]
      if {$delay < $period} {
        set_max_delay $delay -to $pin
        incr count
        if {[sta::time_sta_ui [$path slack]] < $period - $delay} {
          incr short
        }
      }
    } else {
      if {[get_property [$path startpoint] is_port]} {
        set target [expr {$target - $eco_hold_margin + $hold_margin + $::port_minimum}]
        if {[info exists ::partition_min_port_offset]} {
          set target [expr {$target - $::partition_min_port_offset}]
        }
      } else {
        set target [expr {$target - $eco_hold_margin + $partition_hold_margin}]
      }
      set delay [expr {$target - $required}]
      if {$delay > 0} {
        set_min_delay $delay -to $pin
        incr count
        if {[sta::time_sta_ui [$path slack]] < $delay} {
          incr short
        }
      }
    }
  }
  puts "budgets: $count of [llength $pins] partition inputs held to their $kind budgets, $short short of them"
}
