# new registers take spare flops on the ungated tree of their clock
set eco_register_master SDFHx1_ASAP7_75t_L
set eco_clock_buffers {^BUFx[0-9]+f?_ASAP7}

# patch gates start at the mean of their nets' places, over this many rounds
set eco_place_rounds 8

# a new flop joins a chain link whose later flop lies within this reach, in um
set eco_scan_reach 40.0

# hold of the change: ends under the target get a spare buffer, in rounds
set eco_hold_target 5.0
set eco_hold_rounds 3
set eco_delay_buffer BUFx2_ASAP7_75t_L

# nets of the change are routed below M5, whose wires stay as they were
set eco_route_layers M2-M4

# wires of other nets within this reach of the change, in um, are held
set eco_hold_reach 10000.0
set eco_held_layers {M5 M6 M7 M8 M9}
