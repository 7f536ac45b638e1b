# floorplan
set core_utilization 0.52
set core_margin 2.16
set pair_channel 25.92
set east_strip 16.2
set south_strip 6.48
set north_strip 38.88

# port register bands
set response_band 6.48
set pattern_band 8.64
set east_band 14.04

# macros
set counter_master fakeram7_64x256
set counter_name {g_bank\[([0-9]+)\]\.g_macro\[([0-9]+)\]}
set buffer_master fakeregfile_128x64
set buffer_name {u_align\.g_macro\[([0-9]+)\]}
set macro_halo 1.08

# pins
set pattern_pitch 0.576
set response_pitch 1.152
set tag_pitch 0.576
set edge_pin_layer M4
set top_pin_layer M5
set east_pin_spacing 0.192

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 10.8
set strap_m6_width 0.288
set strap_m6_pitch 21.6
set macro_strap_pitch 2.7
set macro_grid_halo 0.54
set tap_distance 25

# placement
set place_density 0.55

# routing
set signal_layers M1-M6
