# rows and taps
set site asap7sc7p5t
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L

# Macro pins lie on the M4 tracks (pitch 0.048) only where the macro's origin
# does, and rows repeat every 0.27, so macros stand on a vertical grid of 2.16.
set macro_track_pitch 0.048
set macro_grid_y 2.16

# tracks of the vertical pin layer
set m5_offset 0.012
set m5_pitch 0.048

# scan twins of the plain flops
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
