Run 20: make signoff from a clean checkout, release 1.2
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``445a694`` with an
empty ``build/`` took 39 minutes 34 seconds and ended with exit 0. It built
both levels from synthesis to GDS and the hand-off views, ran the sign-off
command at each level with ``--record`` (the figures in
``runs/signoff.csv`` are this run's), and every project check with its
planted faults, the boundary check and the proofs of both final netlists
among them. Both levels are signed off::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  slack setup/func/SS | 0.027905 ns (at least 0), pat_expect[90] to u_part0/pat_expect[90]
  slack hold/func/FF | 0.00594 ns (at least 0), u_accumulator.seen[455]$_DFFE_PP_/QN to u_accumulator.seen[454]$_DFFE_PP_/SI
  ir drop/VDD | 1.0596 % (at most 2), 7.42 mV at clkbuf_10_2__f_clk_core (450.792, 208.71)
  ir drop/VSS | 1.536 % (at most 2), 10.8 mV at u_event_log.u_ram.u_macro (489.176, 208.704)
  PASS  drc          3 of 3 items passed, 1466 s
  equiv registers | 5541 of 5541 registers' next states proved equal to the synthesised netlist
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows
  verdict EQUIVALENT (exit 0)   (the partition's final netlist, 4.6 s)
  verdict EQUIVALENT (exit 0)   (the top's final netlist, 12.1 s)

The lock was compared and passed at both levels. ``signoff/pending`` is
empty. The routed layouts are those of run 19, file for file (the DEF of
each level has the same checksum), and the partition's is that of run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``, run 18
     - ``cmp_top``, run 20
   * - Setup at SS, ``func``
     - +33.6 ps
     - +2.4 ps (into ``u_part2``)
     - +27.9 ps (into ``u_part0``)
   * - Hold at SS and FF
     - +17.4 ps, +2.0 ps
     - +12.5 ps, +5.5 ps
     - +19.6 ps, +5.9 ps
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 1.35%, 1.55%
     - 1.06%, 1.54%
   * - Power, workload at TT
     - 91.9 mW
     - 386.6 mW with the partitions
     - 386.6 mW with the partitions
   * - Clock latency and skew at SS
     - 240.8 ps mean, 21.0 ps
     - 550.7 ps, 22.8 ps
     - 578.4 ps, 21.4 ps
   * - Die area (goal)
     - 32,381 um2 (32,500)
     - 208,367 um2 (208,500)
     - 208,367 um2 (208,500)
   * - Wire length
     - 268,455 um
     - 506,668 um
     - 489,967 um
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Placed cells, no macros or physical cells
     - 21,303
     - 27,300
     - 28,351
   * - Hold buffers
     - 2,913
     - 3,376
     - 4,497

Flat timing gave +44.3 ps of setup at SS and +3.1 ps of hold at FF in both
modes, against +1.0 ps and +3.1 ps in run 18, and every partition pin of
the four instances lies inside the second budgets (Port budgets, section
After the rebudget). The top's sign-off setup rose from +2.4 ps to
+27.9 ps, and its worst path is now the pattern slice into ``u_part0``
rather than into ``u_part2``.

The proofs of both final netlists passed, and each failed on its planted
fault (``sum_count[0]`` after 4 frames, ``fail_flag`` after 9). The
sign-off command's own equivalence check at the top proved all 18,481 of
its points, where run 18 left 205 to random cycles. The view check passed
27 items, the floorplan and scan check 21 and 46, the scan flush all 23
chains, the targets check 0% SLVT and no M7 wire in the keep-out, and the
hold classes counted 2,913 buffers in each partition and 4,497 at the top;
each failed on its planted faults.

The partition's mutant draw again caught 28 of 30 with the same survivors
as run 18. What stays open is listed in the README.

.. image:: pictures/20-cmp_top-routed.png
   :width: 400
