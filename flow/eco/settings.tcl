# nets of the ports that new cells read
# A new cell that the new netlist ties to an input port takes the net of a
# pin that is already tied to that port in the routed database, chosen by
# the new cell's master, since the port's own net only feeds the first
# buffer or root of a tree.
set eco_port_pins {
  clk_core {
    ICG* u_counter.u_update_gate.u_icg/CLK
    * {u_counter.select_memory[0]$_DFF_P_/CLK}
  }
  scan_en {
    * u_counter.u_update_gate.u_icg/SE
  }
}

# new cells start at the mean of their pins' places, found over this many
# rounds, before the placer spreads them to this density
set eco_place_rounds 8
set eco_place_density 0.62

# the new clock gates' trees
set eco_cts_arguments [list -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew]

# a new gate's registers against the start registers' mean clock arrival
# The partition's budgets count from the mean clock arrival at all of its
# registers. Routing the change makes the start tree some 5 ps later at SS
# and 3 ps at FF, so the 1,025 new registers aim 15 ps ahead of the start
# registers on the estimates, which left them 9 to 11 ps ahead once routed
# and the mean within 3 ps of release 1.3's at both corners.
set eco_clock_window 3
set eco_clock_target -15
set eco_clock_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set eco_clock_delays 8
set clock_delay_buffer BUFx6f_ASAP7_75t_L
set eco_clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
