source $::env(COMMON_DIR)/setup.tcl
read_db $results/final.odb
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl
set corner $::env(CORNER)
read_spef $results/final_$corner.spef

# one corner a session, since with several loaded every view takes the slow delays
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# mean clock insertion of the registers
# The port budgets count from the mean clock arrival at the registers, which
# the view's longest and shortest clock tree paths do not give. The top reads
# this figure to hold its routes to the partition's minimum budgets.
set_propagated_clock [all_clocks]
set insertions {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
    continue
  }
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend insertions [expr {($early + $late) / 2}]
  }
}
sta::with_output_to_variable text {report_arrival -digits 3 [get_ports clk_core]}
if {[llength $insertions] == 0 || ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  error "views: no clock arrival at the registers or the clock port at $corner"
}
set insertion [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions] - ($early + $late) / 2}]
set stream [open $views/${design}_$corner.insertion w]
puts $stream [format "clk_core %.3f %d" $insertion [llength $insertions]]
close $stream
puts [format "views: mean clock insertion %.1f ps at %d registers at %s" $insertion [llength $insertions] $corner]

# supply pins by piece
# The top's drop analysis feeds a block's current in at the middle of each of
# its supply pin shapes, so a strap across the whole partition would take all
# of its current through the few top vias there. Each M6 strap is written in
# pieces, one for each via from the M5 straps below, which is where the
# partition's own current enters it. A piece ends on the track of a response
# pin, which the top keeps clear of its supply straps, so that no top strap
# lies across two pieces. The metal is the same.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set tracks {}
  foreach bterm [$block getBTerms] {
    if {![string match rsp_* [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set tracks [lsort -integer -unique $tracks]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set entries {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          lappend entries [$box getViaXY]
        }
      }
    }
    set count 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pieces {}
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
          if {[$layer getName] ne "M6"} {
            lappend pieces [list $layer $left $bottom $right $top]
            continue
          }
          set xs {}
          foreach entry $entries {
            lassign $entry x y
            if {$x > $left && $x < $right && $y >= $bottom && $y <= $top} {
              lappend xs $x
            }
          }
          set xs [lsort -integer -unique $xs]
          set cuts {}
          foreach x [lrange $xs 0 end-1] next [lrange $xs 1 end] {
            set middle [expr {($x + $next) / 2}]
            set nearest {}
            foreach track $tracks {
              if {$track > $x && $track < $next && ($nearest eq "" || abs($track - $middle) < abs($nearest - $middle))} {
                set nearest $track
              }
            }
            if {$nearest ne ""} {
              lappend cuts $nearest
            }
          }
          set start $left
          foreach cut [lsort -integer -unique $cuts] {
            lappend pieces [list $layer $start $bottom $cut $top]
            set start $cut
          }
          lappend pieces [list $layer $start $bottom $right $top]
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach piece $pieces {
          odb::dbBox_create $bpin {*}$piece
        }
        $bpin setPlacementStatus FIRM
        incr count [llength $pieces]
      }
    }
    puts "views: $net_name supply pins in $count pieces, from [llength $entries] vias from M5"
  }
}

# Every layer in use is closed over the whole partition but for the pins,
# so that the top reaches the partition at its pins alone.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
