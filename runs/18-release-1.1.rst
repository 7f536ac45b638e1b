Run 18: make signoff from a clean checkout, release 1.1
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``ba19098`` with an
empty ``build/`` took 30 minutes 23 seconds and ended with exit 0. It built
both levels from synthesis to GDS and the hand-off views, ran the sign-off
command at each level with ``--record`` (the figures in
``runs/signoff.csv`` are this run's), and every project check with its
planted faults. Both levels are signed off::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  ir           2 of 2 items passed, 642 s
        note: static, with ideal supplies: VDD over its 80 pin shapes on M9; VSS over its 80 pin shapes on M9
  PASS  slack        36 of 36 items passed, 116 s
  PASS  lvs          7 of 7 items passed, 463 s
  PASS  drc          3 of 3 items passed, 1148 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s

The lock was compared and passed at both levels. ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
   * - Setup at SS, ``func``
     - +33.6 ps
     - +2.4 ps (into ``u_part2``)
   * - Hold at SS and FF
     - +17.4 ps, +2.0 ps
     - +12.5 ps, +5.5 ps
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 1.35%, 1.55%
   * - Power, workload at TT
     - 91.9 mW
     - 386.6 mW with the partitions
   * - Clock latency and skew at SS
     - 240.8 ps mean, 21.0 ps
     - 550.7 ps, 22.8 ps
   * - Die area (goal)
     - 32,381 um2 (32,500)
     - 208,367 um2 (208,500)
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 20 of 20
   * - Placed cells, no macros or physical cells
     - 21,303
     - 27,300

Against run 16 the layout is the same but for the top's supply pins, now
the bumps' footprints, and the M9 straps, which now end at the last bump
rows rather than at the core's edge. The top's setup and hold moved by
0.06 ps and its wire capacitance by 1.6 fF in 70.9 pF. The partition's
mutant draw caught 28 of 30 against 29 in run 16: the check's proof that
the update registers' clock gate enable stuck at 1 changes no output did
not end within its time in this run, so that mutant stayed a survivor
(Verification, section Mutants).

Flat timing gave +1.0 ps of setup at SS (into ``u_part2``) and +3.1 ps of
hold at FF in both modes, within 0.1 ps of run 16 at every instance and
port group. The view check passed 27 items, the floorplan and scan check
21 and 46, the scan flush all 23 chains, and the targets check 0% SLVT
and no M7 wire in the keep-out; each failed on its planted faults. The
top holds 3,376 hold buffers, 2,913 in each partition.

What stays open is listed in the README: two boundary figures outside the
second budgets while flat timing passes, the thin setup margin into the
far row, and the mutant survivors that no legal sequence shows.
