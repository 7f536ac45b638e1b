Run 24: make signoff from a clean checkout, release 1.4
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``6ccdfa1`` with an
empty ``build/`` took 33 minutes 30 seconds and ended with exit 0. It built
release 1.3's two levels from synthesis to GDS with release 1.3's own
scripts, the patched sources, the new synthesis and the counter ECO on the
routed partition (run 23), the changed partition's views and GDS and the
top's merge, and the hand-off views under ``build/handoff_eco``. It ran the
sign-off command on both ECO configurations with ``--record`` (the rows
``cmp_part_eco`` and ``cmp_top_eco`` of ``runs/signoff.csv`` are this
run's), and every project check with its planted faults. Both levels are
signed off::

  SIGNOFF PASS cmp_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  cmp_part_eco setup/func/SS | 0.036509 ns (at least 0), pat_mask[41] to pat_mask_q[41]$_DFF_P_/D
  cmp_part_eco hold/func/FF | 0.003068 ns (at least 0), scan_in[3] to sum_count[7]$_DFF_P_/SI
  cmp_part_eco frozen | ports, pins, pin_order, outline: 0 changes; 9496 cells added, 8222 removed, 0 resized, 0 moved, 23215 nets routed again
  cmp_top_eco setup/func/SS | 0.039671 ns (at least 0), pat_expect[117] to u_part0/pat_expect[117]
  cmp_top_eco hold/func/FF | 0.001649 ns (at least 0), u_tag_line.g_entry[98].entry_data[5]$_DFF_P_/QN to u_tag_line.g_entry[68].entry_data[0]$_DFF_P_/SI
  cmp_top_eco frozen | ports, netlist, clock_tree: 0 changes against release 1.3's final netlist
  cmp_part_eco equiv registers | 4853 of 4853 registers' next states proved equal to the synthesised netlist
  cmp_part_eco mutants | 29 of 30 caught (1 others proved equivalent); control 16 of 20
  cmp_part_eco coverage | lines 142 of 142, branches 40 of 40
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows
  PASS cmp_part: 4 chains, 4853 flops, 347 bits checked
  PASS cmp_top: 23 chains, 24953 flops, 4947 bits checked
  top layout unchanged: 936924b8cb3defd1
  fail run/test=counters,then=unloads: BENCH FAIL (200 errors)   (release 1.3's RTL, make eco-bench-on-start)
  fail run/test=control,then=overrun: BENCH FAIL (200 errors)    (release 1.3's RTL)
  verdict EQUIVALENT (exit 0)   (the changed partition's final netlist against the patched RTL, 3.5 s)

The lock was compared and passed at both levels. ``signoff/pending`` is
empty. Release 1.3's RTL, bench, constraints and layout scripts are
unchanged since its commit ``56517b4`` (``git diff`` shows none), and the
partition and top that run 24 built from them are the same, DEF for DEF,
as run 22's: the released design stays buildable. The changed partition is
the same DEF as that of the checkout's own build in which run 23 ended. The
top's layout is release 1.3's byte for byte. ``.ci/run`` passed from a fresh
clone of commit ``c7e60ca`` with an empty ``HOME`` in 8 minutes 35 seconds,
and again from commit ``a425a04``, after the records, in 7 minutes 49
seconds. The picture of run 23 shows the
changed partition.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - ``cmp_part`` run 22
     - ``cmp_part`` run 24
     - ``cmp_top`` run 22
     - ``cmp_top`` run 24
   * - Setup at SS, ``func``
     - +36.6 ps
     - +36.5 ps
     - +37.4 ps
     - +39.7 ps
   * - Setup at SS, ``shift``
     - +2,299.9 ps
     - +2,284.8 ps
     - +951.4 ps
     - +951.4 ps
   * - Hold at SS and FF
     - +17.4 ps, +2.6 ps
     - +17.0 ps, +3.1 ps
     - +17.2 ps, +1.6 ps
     - +17.2 ps, +1.6 ps
   * - Standard-cell area
     - 2,807.7 um2
     - 3,332.2 um2
     - 4,255.0 um2
     - 4,255.0 um2
   * - Placed cells, macros and physical cells excluded
     - 19,059
     - 20,333
     - 25,892
     - 25,892
   * - Power on the workload at TT
     - 91.887 mW
     - 91.794 mW
     - 386.633 mW
     - 386.261 mW
   * - Clock, sequential, combinational power (sign-off groups)
     - 1.283, 1.295, 0.566 mW
     - 1.288, 1.296, 0.472 mW
     - 2.536, 3.264, 0.646 mW
     - 2.536, 3.264, 0.646 mW
   * - Internal, switching, leakage power
     - 44.92, 1.39, 1.57 mW
     - 44.91, 1.30, 1.58 mW
     - 9.98, 1.80, 0.30 mW
     - 9.98, 1.80, 0.30 mW
   * - Macro power (at the top with the four partitions)
     - 88.74 mW
     - 88.74 mW
     - 380.19 mW
     - 379.82 mW
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 0.45%, 0.51%
     - 1.37%, 1.54%
     - 1.37%, 1.54%
   * - Clock latency and skew at SS
     - 249.4 ps, 19.3 ps
     - 249.9 ps, 21.5 ps
     - 595.2 ps, 16.3 ps
     - 595.2 ps, 16.3 ps
   * - Hold buffers (``make eco-hold-classes``)
     - 840 (72.7 um2)
     - 886 (76.5 um2)
     - 1,918 (144.9 um2)
     - 1,918 (144.9 um2)
   * - Wire length
     - 271,255 um
     - 289,914 um
     - 493,570 um
     - 493,570 um
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

.. list-table:: Flat timing and the boundary of each instance
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 24
   * - Flat setup at SS, hold at FF
     - +47.2 ps, +3.2 ps
     - +47.2 ps, +3.2 ps
   * - Pattern room to 700 ps, ``u_part0`` to ``u_part3``
     - 6.5, 47.7, 10.5, 33.7 ps
     - 7.0, 48.3, 11.1, 34.2 ps
   * - Closest response slice to 650 ps
     - 60.1 ps (``u_part3``)
     - 60.5 ps (``u_part3``)
   * - Closest east input to its minimum budget of 5 ps
     - 8.7 ps (``u_part3``)
     - 7.8 ps (``u_part3``)
   * - Partitions' registers against the top's, at SS and FF
     - within 3 ps; 9 to 11 ps later
     - within 5.2 ps; 10.1 to 11.4 ps later

.. list-table:: Standard-cell area of the partition by class (``make eco-cell-classes``, um2)
   :header-rows: 1

   * - Class
     - Run 22
     - Run 24
     - Added
   * - Scan flops
     - 1,395.3
     - 1,768.9
     - 373.6, the 1,025 word-0 and select flops
   * - Logic
     - 1,153.6
     - 1,256.3
     - 102.7, the held source and the word-0 clear of 1,024 counters
   * - Repeaters and port buffers
     - 123.3
     - 158.1
     - 34.8, the buffer trees of ``select_zero`` and the held source
   * - Clock buffers and delays
     - 50.2
     - 59.5
     - 9.3, the word-0 gate's tree
   * - Hold buffers
     - 72.7
     - 76.5
     - 3.8
   * - Clock gates, ties
     - 12.5
     - 12.9
     - 0.4, the word-0 gate (ICGx5)
   * - All
     - 2,807.7
     - 3,332.2
     - 524.5

Every target of release 1.4 is met. Setup at SS is 0.1 ps below release
1.3's at the partition, 2.2 ps above it at the top and the same flat, hold
is positive at both levels and flat in both modes, and each pattern slice
has 0.5 to 0.6 ps more room than in release 1.3. The partition's power on
the workload fell by 0.093 mW, in its switching and combinational power,
whose cause was not traced further, and the top's by four times that,
since it counts the partitions by their views. The static drop
is unchanged at both levels. The area by class is that of the later
``make eco-cell-classes``, which adds the area column, on this run's
databases.
