# floorplan
set core_utilization 0.52
# The die area was fixed at RTL freeze: the core height is the one that 52%
# gave release 1.3's netlist (die 205.362 x 157.680 um), which the later
# counter change keeps.
set frozen_core_height 153.36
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
set macro_wide_spacing 0.072

# pins
set pattern_pitch 0.576
set response_pitch 1.152
set tag_pitch 0.576
set edge_pin_layer M4
set top_pin_layer M5
set east_pin_spacing 0.192

# power grid
set rail_width 0.018
# The first grid (M5 0.12 um every 10.8 um, M6 0.288 um every 21.6 um) dropped
# 2.1% on VDD and 2.5% on VSS at 92 mW, against the partition's 1%.
set strap_m5_width 0.216
set strap_m5_pitch 5.4
set strap_m6_width 0.576
set strap_m6_pitch 10.8
set macro_strap_pitch 2.7
set macro_grid_halo 0.54
set tap_distance 25

# placement
set place_density 0.55

# clock tree
set clock_layers M5-M6
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 40

# The top reaches clk_core earlier than its own registers by the target, the
# mean arrival at the registers at the slow corner, and keeps that alignment
# within the window. With the slice registers on branches of their own, the
# tree of the rest ends some 20 ps later than the 250 ps of release 1.5.
set clock_insertion_targets {clk_core 265}
set clock_insertion_window 15

# early branches of the slice registers
# On the common tree the slices' registers are reached up to 14 ps before the
# mean at SS and 8 ps at FF. Each ps that they lead at FF takes some 2.3 ps
# of hold padding off their setup at SS, while a ps of tree buffer is only
# 1.5 ps at SS, so their own branches lead by 36 ps at SS, within the 45 ps
# (5% of 900 ps) that sign-off allows.
# On the routed wires of run 38's layout the response registers' branch
# led by 44.4 ps on average and its furthest register by 46.5, over the
# 45 ps, since the branch steps by whole delay buffers. The ECO brings a
# branch whose mean lead passes early_register_limit back under it with a
# delay buffer ahead of the branch and the sizes of the buffers there; the
# furthest register leads its branch's mean by some 2 ps.
set early_register_ports {pattern {pat_expect* pat_mask*} response {rsp_valid rsp_data*}}
set early_register_lead 36
set early_register_limit 40
set early_delay_cells {BUFx6f_ASAP7_75t_L}
set early_delay_step 16
set clock_trim_buffers {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# early branch of the macros
set macro_clock_lead 60
set macro_lead_window 15
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_max_skew 10
# Where the register tree has grown, delay buffers ahead of the macros'
# branch bring its lead back, and the slice registers' branches get theirs
# alike (flow/common/cts.tcl).
set clock_delay_buffer BUFx6f_ASAP7_75t_L
set clock_delay_buffers 8
set clock_delay_step 16

# timing repair
# Hold repair pads only the ends that miss its margin, with the kit's delay
# cells. Behind the tree it pads those that miss by over 10 ps, because the
# estimates there ask up to 20 ps more hold of the pattern registers than the
# routed wires do, and each extra ps of delay cell costs some 2.7 ps of setup
# at SS. On the global routes only misses over 20 ps are padded, since those
# routes read the clock tree 15 ps slower than it is once routed, and the ECO
# pads the rest. Hold repair keeps 40 ps of setup slack wherever it can.
set setup_margin 5
set tree_hold_margin -10
set routed_hold_margin -20
set hold_setup_margin 40
set eco_hold_setup_margin 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ECO on the routed database mends what detailed routing leaves under
# its own margin, which covers the 1.2 ps by which sign-off's extraction read
# a scan link's hold below the flow's.
set eco_hold_margin 3
# At 900 ps the slices' inputs have less setup slack than the hold repair
# keeps, so the ECO pads them in a second pass that keeps none: exact hold
# padding on the routed wires is worth about 2.3 ps of setup at SS for each
# ps at FF.
set eco_hold_last_setup_margin 0
# The slices' registers are padded on the routed wires alone, since the
# estimates before routing ask them for up to 20 ps more hold than the
# routed wires do.
set routed_hold_only {pat_expect_q*/D pat_mask_q*/D rsp_valid_q*/D rsp_data_q*/D}
# SLVT by slack on the routed database (flow/common/eco.tcl), for the paths
# under this much setup slack at SS.
set vt_setup_margin 10
set vt_rounds 3
set final_from eco

# routing
# M1 carries the cells' own pins, and router wires on it break the V0 rule of the deck.
set signal_layers M2-M6
# A route that ends on this many markers or fewer routes their nets again
# once (flow/common/route.tcl).
set route_retry_markers 10
set routing_adjustment 0.25
# The SLVT cells that the ECO gives by slack need fill of their own implant
# beside them.
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# spare cells (flow/common/spares.tcl)
# Each group holds what a metal-only change needs for a counter bit, a gated
# enable, a small state machine or a mux: inverters, a buffer, NAND2 and NOR2,
# AOI21, OAI21, AOI22 and OAI22 (a mux with an inverter), an XOR2 and two scan
# flops of the kind that the design uses. The counter's registers and the
# compare registers behind the fail flags get the dense grid.
set spare_mix {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 36.0
set spare_dense_pitch 20.0
set spare_dense {u_counter.* fail_q* sum_*}
set spare_dense_count 20
set spare_reach 30.0
set spare_flop_reach 25.0
set spare_clearance 3.0
# No group in the fenced bands of the port registers along the north, south
# and east edges (8.64, 6.48 and 14.04 um, with 3 um more), so that every
# instance keeps the same short port paths.
set spare_edge_bands {north 11.64 south 9.48 east 17.04}
