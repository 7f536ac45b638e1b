source $::env(COMMON_DIR)/setup.tcl
source $::env(COMMON_DIR)/corners.tcl
source $::env(COMMON_DIR)/report.tcl
read_db $results/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
source $::env(COMMON_DIR)/constraints.tcl

# fill ahead of the router, so that it routes around the decaps' metal
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set stream [open $reports/route_drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all {violation type} $text]
puts "route: $markers markers"

# the router's last markers
# Where the router's rounds end on a few markers, the nets in them lose
# their wires and are routed again once on their guides, as the ECO routes
# the nets that it touches. More markers than route_retry_markers stop the
# stage as before.
if {$markers > 0 && $markers <= $route_retry_markers} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "route: no net $name of the markers"
    }
    dict set nets [$net getName] $net
  }
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "route: [dict size $nets] nets of the markers routed again"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set stream [open $reports/route_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  puts "route: $markers markers after routing them again"
}
if {$markers > 0} {
  error "route: $markers markers left, see $reports/route_drc.rpt"
}

# straight crossing slices
# The router takes some of the long crossing slices round a detour, and a
# later incremental route, the ECO's, takes them straight again: on run
# 39's layouts slices of u_part0 came back up to 47 um shorter and some
# 15 ps faster at FF than the ECO had timed them. The nets of the rule
# straight_rule whose wire passes the span of their pins by more than
# straight_detour are routed again here, once, so that the ECO times the
# wires that stay.
if {[info exists straight_rule]} {
  # nets of the rule whose wire passes the span of their pins by more
  # than the detour
  proc detoured_nets {rule detour} {
    set found {}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      set ndr [$net getNonDefaultRule]
      if {$ndr eq "NULL" || [$ndr getName] ne $rule} {
        continue
      }
      incr count
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] placed x y
        if {!$placed} {
          error "route: no place for a pin of [$net getName]"
        }
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        error "route: [$net getName] has no wire"
      }
      if {[$wire getLength] > $span + [ord::microns_to_dbu $detour]} {
        lappend found $net
      }
    }
    if {$count == 0} {
      error "route: no net has the rule $rule"
    }
    return [list $count $found]
  }
  lassign [detoured_nets $straight_rule $straight_detour] count detoured
  puts "route: [llength $detoured] of $count nets of $straight_rule on a detour of over $straight_detour um"
  if {[llength $detoured] > 0} {
    global_route -start_incremental
    foreach net $detoured {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set stream [open $reports/route_drc.rpt]
    set markers [regexp -all {violation type} [read $stream]]
    close $stream
    puts "route: $markers markers after the detoured nets were routed again"
    if {$markers > 0} {
      error "route: $markers markers left, see $reports/route_drc.rpt"
    }
    lassign [detoured_nets $straight_rule $straight_detour] count detoured
    puts "route: [llength $detoured] of $count nets of $straight_rule still on a detour of over $straight_detour um"
  }
}

check_macros
check_supplies

# written ahead of extraction, which drops the router's patches
write_db $results/route.odb
write_def $results/route.def

# timing on extracted wires, as sign-off extracts them
source $::env(COMMON_DIR)/extract.tcl
extract_as_signoff $results/route.def $results/route.spef $scenes
check_constraints route
report_stage route
