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
}
