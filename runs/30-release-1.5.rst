Run 30: make signoff from a clean checkout, release 1.5
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``c864762`` with an
empty ``build/`` took 39 minutes 12 seconds and ended with exit 0. It built
both levels from the sources by the full flow with spare cells (the
partition of trial p12 of run 27 and the top of trial N of run 29), the
hand-off views under ``build/handoff``, ran the sign-off command on
``cmp_part`` and ``cmp_top`` with ``--record`` (the rows ``cmp_part`` and
``cmp_top`` of ``runs/signoff.csv`` are this run's), and every project check
with its planted faults. Both levels are signed off::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cmp_part setup/func/SS | 0.034241 ns (at least 0), pat_expect[78] to pat_expect_q[78]$_DFF_P_/D
  cmp_part hold/func/FF | 0.003323 ns (at least 0), scan_in[0] to rsp_data_q[127]$_DFF_P_/SI
  cmp_top setup/func/SS | 0.035607 ns (at least 0), pat_expect[61] to u_part0/pat_expect[61]
  cmp_top hold/func/FF | 0.00319 ns (at least 0), u_tag_line.g_entry[74].entry_data[10]$_DFF_P_/QN to u_tag_line.g_entry[10].entry_data[4]$_DFF_P_/SI
  cmp_part equiv registers | 4853 of 4853 registers' next states proved equal to the synthesised netlist
  cmp_part mutants | 29 of 30 caught (1 others proved equivalent); control 16 of 20
  cmp_top mutants | 27 of 30 caught; control 20 of 20 caught (1 others proved equivalent, 1 set aside)
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows
  PASS cmp_part: 4 chains, 4853 flops, 347 bits checked
  PASS cmp_top: 23 chains, 24953 flops, 4947 bits checked
  PASS spares cmp_part: 0 failures
  PASS spares cmp_top: 0 failures
  verdict EQUIVALENT (exit 0)   (the partition's final netlist, 4.6 s; the top's, 11.1 s)

The lock was compared and passed at both levels, with the bench in it.
``signoff/pending`` is empty. ``.ci/run`` passed from a fresh clone of
commit ``c864762`` with an empty ``HOME`` in 11 minutes 21 seconds.

Against release 1.4's commit ``6ccdfa1``, the constraints, the budget
table, the limits and the top's floorplan, pin, macro, region and grid
scripts are unchanged (``git diff --stat 6ccdfa1 c864762``); of the
partition's floorplan inputs only these changed, and both reproduce release
1.4's die and pins::

  flow/cmp_part/east_pins.txt | 183 ++++++++  (generated from release 1.4's final DEF)
  flow/cmp_part/outline.tcl   |   8 +-      (the core height frozen at RTL freeze)
  flow/cmp_part/pins.tcl      |  35 ++++-    (east pins from the table)

The partition's abstract is release 1.4's byte for byte.

.. image:: pictures/30-cmp_top-spares.png
   :width: 400

.. image:: pictures/30-cmp_part-spares.png
   :width: 400

The pictures, drawn by ``make spares-pictures``, show both levels' placed
cells (blue), macros and partitions (grey) and spare groups (red, ringed).
The routed top is ``pictures/30-cmp_top-routed.png``
(``make cmp_top-route-picture``).

.. list-table:: Release 1.4 against release 1.5
   :header-rows: 1

   * - Figure
     - ``cmp_part`` run 24
     - ``cmp_part`` run 30
     - ``cmp_top`` run 24
     - ``cmp_top`` run 30
   * - Setup at SS, ``func``
     - +36.5 ps
     - +34.2 ps
     - +39.7 ps
     - +35.6 ps
   * - Setup at SS, ``shift``
     - +2,284.8 ps
     - +2,284.9 ps
     - +951.4 ps
     - +951.4 ps
   * - Hold at SS and FF
     - +17.0 ps, +3.1 ps
     - +10.0 ps, +3.3 ps
     - +17.2 ps, +1.6 ps
     - +17.1 ps, +3.2 ps
   * - Standard-cell area, spares included
     - 3,332.2 um2
     - 3,386.3 um2
     - 4,255.0 um2
     - 4,281.9 um2
   * - The same without the spares
     - 3,332.2 um2
     - 3,311.8 um2
     - 4,255.0 um2
     - 4,239.4 um2
   * - Placed cells, macros and physical cells excluded
     - 20,333
     - 21,060 (20,505 without spares)
     - 25,892
     - 26,165 (25,783 without spares)
   * - Power on the workload at TT
     - 91.794 mW
     - 92.051 mW
     - 386.261 mW
     - 387.340 mW
   * - Clock, sequential, combinational power (sign-off groups)
     - 1.288, 1.296, 0.472 mW
     - 1.364, 1.389, 0.460 mW
     - 2.536, 3.264, 0.646 mW
     - 2.576, 3.286, 0.633 mW
   * - Internal, switching, leakage power
     - 44.91, 1.30, 1.58 mW
     - 45.00, 1.47, 1.58 mW
     - 9.98, 1.80, 0.30 mW
     - 10.02, 1.81, 0.30 mW
   * - Macro power (at the top with the four partitions)
     - 88.74 mW
     - 88.84 mW
     - 379.82 mW
     - 380.85 mW
   * - Spare cells' own power (``power/instances.tsv``)
     - none
     - 0.093 mW
     - none
     - 0.023 mW
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 0.45%, 0.51%
     - 1.37%, 1.54%
     - 0.92%, 1.54%
   * - Clock latency and skew at SS
     - 249.9 ps, 21.5 ps
     - 255.9 ps, 20.6 ps
     - 595.2 ps, 16.3 ps
     - 587.8 ps, 20.9 ps
   * - Hold buffers (``make hold-classes``)
     - 886 (76.5 um2)
     - 885 (77.4 um2)
     - 1,918 (144.9 um2)
     - 1,901 (138.8 um2)
   * - Wire length
     - 289,914 um
     - 306,917 um
     - 493,570 um
     - 489,661 um
   * - Spare cells
     - none
     - 518 in 37 groups
     - none
     - 354 in 28 groups
   * - Scan chains
     - 1,213 to 1,214 flops, the new flops in one run of 256 each
     - 1,213 to 1,214 flops, stitched by place and clock gate
     - 908 and 909, and 92
     - 908 and 909, and 92

.. list-table:: Placed cells and cell area by class (``make cell-classes``, run 30)
   :header-rows: 1

   * - Class
     - ``cmp_part`` cells
     - ``cmp_part`` um2
     - ``cmp_top`` cells
     - ``cmp_top`` um2
   * - Logic
     - 12,556
     - 1,248.8
     - 12,054
     - 1,256.0
   * - Scan flops
     - 4,853
     - 1,768.9
     - 5,541
     - 2,019.7
   * - Clock gates
     - 5
     - 1.3
     - 147
     - 38.6
   * - Clock buffers and delays
     - 235
     - 64.3
     - 376
     - 124.4
   * - Hold buffers
     - 885
     - 77.4
     - 1,901
     - 138.8
   * - Repeaters and port buffers
     - 1,707
     - 139.6
     - 5,763
     - 661.9
   * - Ties
     - 264
     - 11.5
     - 1
     - 0.0
   * - Spare cells and their ties
     - 555
     - 74.4
     - 382
     - 42.5
   * - All
     - 21,060
     - 3,386.3
     - 26,165
     - 4,281.9

The spares by kind (``make spares``): in the partition 74 each of
``INVx2``, ``NAND2x1``, ``NOR2x1`` and ``SDFHx1``, 37 each of ``BUFx2``,
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
``TIELOx1``; at the top 56 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``,
28 each of the single kinds and ``TIELOx1``, and 18 ``SDFHx1`` in the 9
groups that stand within 25 um of a register. The design holds 107,803
placed cells without the spares and 110,405 with them.

.. list-table:: Flat timing and the boundary of each instance
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 30
   * - Flat setup at SS, hold at FF
     - +47.2 ps, +3.2 ps
     - +45.7 ps, +3.5 ps
   * - Pattern room to 700 ps, ``u_part0`` to ``u_part3``
     - 7.0, 48.3, 11.1, 34.2 ps
     - 7.1, 48.6, 13.4, 40.2 ps
   * - Closest response slice to 650 ps
     - 60.5 ps (``u_part3``)
     - 61.6 ps (``u_part3``)
   * - Partitions' registers against the top's, at SS and FF
     - within 5.2 ps; 10.1 to 11.4 ps later
     - within 2.0 ps; 8.0 to 8.7 ps later

The counter loop's worst setup at SS in the flow's final report of the
partition is +186.4 ps into ``u_counter.update_count`` and +160.1 ps into
``u_counter.zero_count``, both from ``u_counter.select_zero`` (release 1.4:
+123.0 and +87.4 ps), read by a ``find_timing_paths`` query on the final
database. The thinnest hold ends at FF are a scan input port into the first
flop of the partition's chain 0 and a scan link of the top's tag line,
each padded by the ECO to its 3 ps margin on the flow's extraction.

Release 1.5's power misses its aim at both levels (README, Open items): the
partition's 92.051 mW against 91.892 mW (release 1.4's 91.794 mW and the
spares' own 0.098 mW, run 29), and the top's 387.340 mW against 386.676 mW.
