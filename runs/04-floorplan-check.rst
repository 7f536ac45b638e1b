Run 04: floorplan and scan targets
==================================

The project's own check (``make check-floorplan``) was run on both stitched
layouts for the first time. It failed three items::

  FAIL settings_routing_layers: no signal_layers in flow/cmp_part/settings.tcl
  FAIL settings_routing_layers: no signal_layers in flow/cmp_top/settings.tcl
  FAIL channels: 12.366 um between the columns, 12.048 um between the rows, limit 12.0 um

The flow named no signal layers, so the router would have used every layer.
Each level's settings now give them (M1 to M6 in the partition, M1 to M7 at
the top) and each stage sets them once the tracks exist. The top placed its
partitions with the channel rounded up onto the partition grid, which
widened it past the limit, and now rounds it down. After the fix::

  cmp_part: 21 passed, 0 failed
  cmp_top:  42 passed, 0 failed
  channels: u_part0-u_part2 10.638, u_part0-u_part1 11.856 um, limit 12.0 um

``make check-floorplan-faults`` plants six faults (an odd counter macro in
MX, a pattern pin on the east edge, a broken chain, a floorplan twice as
dense, a cell in the keep-out and a ``clk_core`` chain flop clocked by
``clk_axi``), and each fails the check with its own message.
