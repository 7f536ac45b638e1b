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
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 10.8
set strap_m7_width 0.544
set strap_m7_pitch 5.4
set strap_m7_clearance 2.0
set column_strap_width 0.288
set column_strap_pitch 2.304
set column_strap_shift 0.256
set column_track_clearance 0.088
set strap_top_width 1.6
set bump_pitch 50.0
set bump_pad 16.0
set strap_m8_pitch 12.5
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set macro_strap_pitch 2.7
set macro_grid_halo 0.54
set tap_distance 25

# placement
set place_density 0.55
set fence_density 0.4

# slice repeaters
# A bit that crosses the other row drives some 200 um of M7 from its port
# buffer, so that buffer is a strong one.
set slice_port_buffer BUFx4f_ASAP7_75t_L
set slice_cross_buffer BUFx12f_ASAP7_75t_L
set slice_channel_buffer BUFx4f_ASAP7_75t_L
set repeater_offset 1.0
set slice_cross_spacing 0.096

# clock tree
set clock_layers M5-M6
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 40

# Trees are aligned by buffers ahead of a root, each of which moves the tree
# by about the step at the slow corner, less than the narrowest window.
# The chain ahead of the register tree (and clk_axi's, matched to it) sets
# how far the top's registers lag the partitions' clock pins. Release
# 1.7.1's chain of 11 LVT BUFx6f took 1.74 times as long at SS as at FF,
# the partitions' wire-heavy branch and own trees about 1.48, so the near
# row, 14 to 16 ps ahead of its partners at SS, came 7 to 8 ps after them at
# FF (run 41, sign-off's extraction). The chain is made of SLVT BUFx24,
# about 1.44 times as slow at SS as at FF, and its stages stand 50 um apart,
# so that part of their delay is wire, which changes little between the
# corners. At the tree stage this took the near row's change from SS to FF
# from +29 to +5 and +8 ps, with the same mean insertion at SS (run 41).
# The partitions' own delay cells and the macros' branch keep LVT buffers.
set clock_delay_buffer BUFx24_ASAP7_75t_SL
set delay_chain_spacing 50
set block_delay_cells {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set block_delay_step 16
set macro_delay_cell BUFx6f_ASAP7_75t_L
set clock_delay_step 16
set clock_delay_buffers 16

# On the routed wires the lead is trimmed by giving delay buffers these
# slower sizes, each 0.3 to 10 ps slower at SS, until it is within the window.
set clock_trim_buffers {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_trim_window 1

# The delay of the early branches is made of the kit's delay cells, some 2.3
# times as slow at SS as at FF against 1.5 for a buffer, so that a branch
# that leads at SS leads further at FF, to the benefit of hold.
set early_delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set early_delay_step 50

# The partitions get a branch of their own, which reaches their clock pins
# earlier than the top's registers by the insertion delay that the
# partition's view gives, so that the registers of both levels are clocked
# together.
set clock_tree_blocks {cmp_part}
set block_lead_window 15
set block_max_skew 10

# The blocks' clock pins lead the registers by the view's longest insertion
# less this much. In flat timing the partitions' registers are then clocked
# about 1 ps after the top's at SS, and some 15 ps after them at FF, where
# the top's tree is relatively faster. Each ps that they lag at SS is a ps
# more of room for the pattern slices against their budget.
# Release 1.5 takes 16 (13 before): with 13 its partitions' registers were
# clocked 1.6 to 4.8 ps before the top's at SS, which left the top 32.6 ps
# of setup at u_part0's pattern slices; with 16 they are within 2 ps, the
# top keeps 35.6 ps, and at FF, 8 to 9 ps after the top's, the partitions'
# inputs keep 20 ps or more of hold (run 29).
# Run 39: 16 ps less at each partition than release 1.7, since in 39E's
# layout the partitions' registers came 4 to 10 ps later at SS and 12 to 15
# ps later at FF against the top's than in run 38, which moved flat
# timing's reference 28 ps after the top's registers at FF. 8 ps less
# (39F) brought it to 24.7 ps and flat setup from -17.2 to -5.8 ps.
set block_lead_offset 0
# At 900 ps the far row's pattern slices, which cross the near row, need the
# room, and its inputs kept 28 ps or more of hold at FF, so its partitions
# are clocked some 60 ps later than the near row's. The near row keeps 16, since
# its short slices are padded for hold and each ps later would cost more
# padding.
set block_lead_offsets {u_part0 64 u_part2 60}

# clk_axi is matched to the clk_core registers, since both clocks are timed
# as edge-aligned.
set clock_alignments {clk_axi clk_core}
set clock_alignment_window 30
# With the partitions clocked earlier against the top's registers (run 39),
# the register tree takes more delay ahead of it, and 16 buffers left
# clk_axi 42.6 ps ahead of clk_core, which stopped the tree stage.
set clock_alignment_buffers 28

# early branch of the pattern tag's registers
# They stand on the deep register tree without clock gates, so the derates
# on some 600 ps of insertion ask them for much hold padding, which at 900
# ps leaves their setup a few ps. Their own branch leads the registers by
# about 40 ps at SS, within the 45 ps that sign-off allows, and the ECO
# brings it back under early_register_limit on the routed wires.
set early_register_ports {tag {pat_valid pat_pattern* pat_word*}}
set early_register_lead 42
set early_register_feed_lead 120
set early_register_limit 42

# early branch of the macros
# The top's tree is deep, so the branch is fed from a tree net that leads the
# registers by macro_feed_lead, and then delayed down to its own lead.
set macro_clock_lead 60
set macro_lead_window 15
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_max_skew 10
set macro_feed_lead 160

# timing repair
# As in the partition, hold repair pads only the ends that miss its margin,
# with the kit's delay cells, and leaves all but the largest misses to the
# ECO on the routed wires. On the global routes the top's register tree reads
# some 60 ps longer than once routed and the partitions' branch some 40 ps,
# so most misses there are false. The ECO also holds the partitions' inputs
# to their maximum budgets, and keeps 34 ps of setup slack, so that its delay
# cells leave the pattern slices their room: with 12 ps it padded u_part3's
# slices down to 25 ps of room, against 34.2 ps in release 1.4 (run 25).
set setup_margin 5
set hold_margin 2
set tree_hold_margin -10
set routed_hold_margin -20
set hold_setup_margin 35
set eco_hold_setup_margin 34
# The design rules are repaired again after the repairs of timing on the
# global routes (flow/common/global_route.tcl).
set repair_design_after_timing 1
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The ECO on the routed database mends what detailed routing leaves under
# this.
set eco_hold_margin 3
set partition_hold_margin 7
# Boundary margins, each set from the trial layout of run 41 (the trees of
# release 1.8, sign-off's extraction) with 8 ps for the next layout, and
# held by the clock check (scripts/flat_timing/clock_check.py), which fails
# where the final layout's figure exceeds the margin.
# Flat timing counts the top's inputs from the register nearest the mean
# clock arrival over all registers. At SS it lay 14.2 ps after the top's own
# reference in run 41 (10.7 ps in release 1.7.1 on sign-off's extraction),
# so the flow holds each partition input to its maximum budget less this
# much; 20 is kept, 5.8 ps over the figure.
set partition_max_margin 20
# At FF that reference lay 4.1 ps before the top's own in run 41 (21.8 ps
# after it in release 1.7.1, whose far row lagged at FF as much as at SS),
# so the pattern and response slices are held to their minimum budgets 4 ps
# early (12 until release 1.7.1): each ps there is padding at FF that costs
# some 1.7 ps of the slices' room at SS.
set partition_min_port_offset 4
# The ECO asks the top's own scan outputs and the fail flag for 4 ps more
# hold than the constraints' layout mode, for the same reference at FF
# (18 ps until release 1.7.1; flat timing read the fail flag's hold at -5.9
# ps at FF in 39F, from a reference register in the far row).
set eco_output_hold {clk_core {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] fail_flag} -56}
# The slices' pins at the partitions are padded on the routed wires alone,
# in a second pass that keeps 10 ps of setup, since at 900 ps the near
# row's slices have less setup slack than the first pass keeps. Padding
# from before routing goes again, or takes a smaller cell, on paths under
# 20 ps of setup where the routed wires keep the hold margin without it.
set routed_hold_only {u_part*/pat_* u_part*/rsp_*}
set eco_unpad_setup_margin 20
# A hold buffer on a path under 30 ps of setup, against the partitions'
# maximum budgets with their margin, takes the faster master of these that
# keeps the hold margin, and a pair of them may become one (stages eco and
# eco_hold). The SLVT delay cell gives 11.3 ps at FF for 19.1 at SS, a
# BUFx4f 9.6 for 15.1: on 39H's worst slices into u_part2 two delay cells
# kept 8.8 ps of hold past the margin, which the trade turns into setup at
# SS (run 40: flat setup at 900 ps from -0.5 to +8.2 ps, and the pattern
# slices 5 to 13 ps earlier at the four instances).
set hold_trade_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set hold_trade_setup_margin 30
set eco_hold_last_setup_margin 10
# SLVT by slack on the routed database (flow/common/eco.tcl), for the paths
# under this much setup slack at SS. The hold buffers take it too: on run
# 38's layout the near row's slices reached u_part3 up to 13 ps after the
# 900 ps grade's pattern budget in flat timing, through two LVT delay cells
# each, and their SLVT twins gave u_part3's worst slice 9.9 ps of setup at
# SS for 2.8 ps of hold at FF.
set vt_setup_margin 35
set vt_rounds 3
set vt_hold_cells 1
# Until release 1.7.1 the ECO took 21 ps of hold uncertainty at the stage
# registers, 13 more than the constraints, since sign-off's extraction
# reached their clock pins up to 20 ps later at FF than the flow's (runs 28
# and 29; 15.1 ps at SS and 12.6 at FF on release 1.7.1, run 41). The flow
# now reads sign-off's extraction (flow/common/extract.tcl), the same to the
# byte, and the extra uncertainty is gone; eco_hold_uncertainty remains for
# a level that needs it.
# The ECO runs a second time on its own routes, for hold alone
# (flow/common/eco.tcl), and the hand-off starts from that pass.
set final_from eco_hold

# routing
# M1 carries the cells' own pins, and router wires on it break the V0 rule of the deck.
set signal_layers M2-M7
# A route that ends on this many markers or fewer routes their nets again
# once (flow/common/route.tcl).
set route_retry_markers 10
# Crossing slices that the router takes round a detour of over this many um
# are routed again in the route stage (flow/common/route.tcl).
set straight_rule slice_cross
set straight_detour 5
set routing_adjustment 0.15
# M7 carries the crossing slices between the straps, which already take
# their tracks out of each gcell's capacity. With the 15% reduction on top,
# global routing sent 31 of u_part2's crossing bits round through other
# columns (up to 30 fF against 24, 17 ps later), so M7 keeps its full
# capacity (run 27).
set layer_adjustments {M7 0.0}
# The SLVT cells that the ECO gives by slack need fill of their own implant
# beside them.
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# spare cells (flow/common/spares.tcl)
# The partition's mix. The bins, the event log, the AXI registers and the fail
# flag's tree get the dense grid; each group's flops take the clock of the
# register nearest to it.
set spare_mix {
  INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 60.0
set spare_dense_pitch 30.0
set spare_dense {u_bin_queue.* u_event_log.* u_axi.* u_summary_input.*}
set spare_dense_count 20
set spare_reach 50.0
set spare_flop_reach 25.0
# Groups keep 6 um from the partitions and macros, which keeps them out of the
# 10.6 and 11.9 um channels between the partitions: those carry the slice
# repeaters, the stage registers' fences and the hold padding of the
# partitions' pins.
set spare_clearance 6.0
# No group within 25 um of the north and south edges, where the pattern and
# response port buffers and the slices' first repeaters stand: groups fixed
# there pushed them aside and took 19 and 18 ps of pattern room from
# u_part1 and u_part2 (run 25).
set spare_edge_bands {north 25.0 south 25.0}
