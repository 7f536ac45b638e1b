# floorplan
set aspect_ratio 1.2
set core_margin 2.16
set channel 12.0
set strip_logic 16.2
set partition_grid_x 1.728
set partition_grid_y 0.192
set macro_grid_x 0.432

# PLL keep-out in the south-west corner, and the gap above it
set keepout_size 40.0
set keepout_halo 5.0
set keepout_clearance 5.0

# partitions and macros
set partition_master cmp_part
set partition_name {^u_part([0-3])$}
set bin_master fakeram7_2048x39
set log_master fakeram_256x64
set macro_gap 4.32
set macro_halo 1.08

# pins
set clock_pin_offset 1.0
set clock_pin_pitch 1.152
set response_cross_offset 0.576
set pattern_cross_offset 0.288
set tag_pitch 0.576
set direct_pin_layer M5
set cross_pin_layer M7
set edge_pin_layer M4
set east_pin_spacing 0.192
set m7_offset 0.016
set m7_pitch 0.064

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set strap_m6_width 0.288
set strap_m6_pitch 21.6
set strap_m7_width 0.544
set strap_m7_pitch 5.4
set strap_m7_clearance 2.0
set strap_top_width 1.6
set bump_pitch 50.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set macro_strap_pitch 2.7
set macro_grid_halo 0.54
set tap_distance 25

# placement
set place_density 0.55
set fence_density 0.4

# routing
set signal_layers M1-M7
