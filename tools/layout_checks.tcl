# messages that the back end lets pass
# The back end loads a slow and a fast scene. Their libraries share the
# cell names, and the checks of clocks take the first scene, the slow one.
# The router has no step for the density rules of the technology LEF, which
# the sign-off decks do not judge, and tapers a clock net's wider rule at
# the pins that it cannot keep it from.
set back_end_messages {STA-9719 STA-1556}
set router_messages {DRT-9890 DRT-9919}

# checks by which each layout stage ends under --no-guess
# The limits check is left out before the clock tree, since the unbuffered
# gated clocks break the pulse width checks there.
switch $::env(STAGE) {
  floorplan {
    check_run {clocked timed}
  }
  scan {
    check_run {clocked timed}
  }
  place - stitch {
    check_run {placement power_grid clocked timed}
  }
  cts - grt {
    check_run -allow $back_end_messages {placement power_grid clocked timed limits}
  }
  route - eco - eco_hold - final {
    check_run -allow [concat $back_end_messages $router_messages] {placement power_grid routed route_violations clocked timed limits}
  }
}

# layers of single nets
# The layout scripts name the layers of a few nets through this procedure,
# which the back end carries out with a command of its own.
proc route_nets_on {layers nets} {
  set_net_routing -layers $layers $nets
}
