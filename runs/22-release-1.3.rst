Run 22: make signoff from a clean checkout, release 1.3
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``56517b4`` with an
empty ``build/`` took 38 minutes 43 seconds and ended with exit 0. It built
both levels from synthesis to GDS and the hand-off views, ran the sign-off
command at each level with ``--record`` (the figures in
``runs/signoff.csv`` are this run's), and every project check with its
planted faults, among them the boundary check, the proofs of both final
netlists and the new flush of every chain on the final netlists. Both
levels are signed off::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cmp_part setup/func/SS | 0.036586 ns (at least 0), pat_mask[41] to pat_mask_q[41]$_DFF_P_/D
  cmp_part hold/func/FF | 0.002617 ns (at least 0), scan_in[3] to sum_count[7]$_DFF_P_/SI
  cmp_top setup/func/SS | 0.037435 ns (at least 0), pat_expect[117] to u_part0/pat_expect[117]
  cmp_top hold/func/FF | 0.001649 ns (at least 0), u_tag_line.g_entry[98].entry_data[5]$_DFF_P_/QN to u_tag_line.g_entry[68].entry_data[0]$_DFF_P_/SI
  cmp_top drop/VDD | 1.3727 % (at most 2), 9.61 mV at clkbuf_0_clk_core (46.008, 2.43)
  cmp_top drop/VSS | 1.5406 % (at most 2), 10.8 mV at u_event_log.u_ram.u_macro (489.176, 208.704)
  PASS  drc          3 of 3 items passed, 1431 s
  equiv registers | 5541 of 5541 registers' next states proved equal to the synthesised netlist
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows
  PASS cmp_part: 4 chains, 3828 flops, 344 bits checked
  PASS cmp_top: 23 chains, 20853 flops, 3136 bits checked
  verdict EQUIVALENT (exit 0)   (the partition's final netlist, 3.8 s)
  verdict EQUIVALENT (exit 0)   (the top's final netlist, 12.3 s)

The lock was compared and passed at both levels. ``signoff/pending`` is
empty. ``.ci/run`` passed from a fresh clone of the release's records
(commit ``91564f5``) with an empty ``HOME`` in 9 minutes 2 seconds. The
routed layouts of both levels are those of the last trial of run 21 (y1),
file for file (the DEF of each level has the same checksum).
The picture is ``build/cmp_top/final.png`` of ``make
cmp_top-route-picture`` on this layout.

.. image:: pictures/22-cmp_top-routed.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmp_part`` run 20
     - ``cmp_part`` run 22
     - ``cmp_top`` run 20
     - ``cmp_top`` run 22
   * - Hold buffers (``make hold-classes``)
     - 2,913 (231.9 um2)
     - 840 (72.7 um2)
     - 4,497 (376.2 um2)
     - 1,918 (144.9 um2)
   * - Placed cells, macros and physical cells excluded
     - 21,303
     - 19,059
     - 28,351
     - 25,892
   * - Standard-cell area
     - 2,981.4 um2
     - 2,807.7 um2
     - 4,472.0 um2
     - 4,255.0 um2
   * - Setup at SS, ``func``
     - +33.6 ps
     - +36.6 ps
     - +27.9 ps
     - +37.4 ps
   * - Setup at SS, ``shift``
     - +2,250.8 ps
     - +2,299.9 ps
     - +952.4 ps
     - +951.4 ps
   * - Hold at SS and FF
     - +17.4 ps, +2.0 ps
     - +17.4 ps, +2.6 ps
     - +19.6 ps, +5.9 ps
     - +17.2 ps, +1.6 ps
   * - Power on the workload at TT
     - 91.895 mW
     - 91.887 mW
     - 386.592 mW
     - 386.633 mW
   * - Clock, sequential, combinational power (sign-off groups)
     - 1.214, 1.295, 0.644 mW
     - 1.283, 1.295, 0.566 mW
     - 2.375, 3.281, 0.715 mW
     - 2.536, 3.264, 0.646 mW
   * - Internal, switching, leakage power
     - 44.94, 1.38, 1.58 mW
     - 44.92, 1.39, 1.57 mW
     - 9.91, 1.79, 0.31 mW
     - 9.98, 1.80, 0.30 mW
   * - Macro power
     - 88.74 mW
     - 88.74 mW
     - 380.22 mW
     - 380.19 mW
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 0.45%, 0.51%
     - 1.06%, 1.54%
     - 1.37%, 1.54%
   * - Clock latency and skew at SS
     - 240.8 ps, 21.0 ps
     - 249.4 ps, 19.3 ps
     - 578.4 ps, 21.4 ps
     - 595.2 ps, 16.3 ps
   * - Wire length
     - 268,455 um
     - 271,255 um
     - 489,967 um
     - 493,570 um
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

.. list-table:: Flat timing and the boundary of each instance
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 22
   * - Flat setup at SS, hold at FF
     - +44.3 ps, +3.1 ps
     - +47.2 ps, +3.2 ps
   * - Pattern room to 700 ps, ``u_part0`` to ``u_part3``
     - 6.7, 24.0, 15.4, 8.1 ps
     - 6.5, 47.7, 10.5, 33.7 ps
   * - Closest response slice to 650 ps
     - 54.8 ps
     - 60.1 ps (``u_part3``)
   * - Partitions' registers against the top's, at SS and FF
     - within 1 ps; 19 to 22 ps later
     - within 3 ps; 9 to 11 ps later

The hold buffers and the standard-cell area meet release 1.3's targets at
both levels. The partition's power is 0.008 mW below release 1.2's, the
top's 0.041 mW above it: the hold buffers' power fell by four fifths, but
the top's clock tree has 373 buffers against 352 and draws 0.16 mW more.
That target is missed, with its attempts in run 21. Setup is above release
1.2's at both levels and flat, hold is positive at both levels and flat in
both modes, and the pattern room is 0.2 ps under release 1.2's at
``u_part0`` and 25.6 ps over it at ``u_part3``, within the 2 ps allowed.
``u_part2``'s room fell from 15.4 to 10.5 ps.

The top's static drop on ``VDD`` rose from 1.06% to 1.37%, with its worst
node now at the root buffer of the ``clk_core`` tree beside the clock pins,
against the limit of 2%. The analysis was read, not changed.
