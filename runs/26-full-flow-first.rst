Run 26: make signoff from a clean checkout, the first full flow of release 1.5
===============================================================================

``make signoff THREADS=8`` in a fresh clone of commit ``afa5022`` with an
empty ``build/`` took 38 minutes 11 seconds and ended with exit 2. It built
both levels from the folded sources by the full flow with spare cells (the
partition of trial p7 and the top of trial A in run 25), ran the sign-off
command on ``cmp_part`` and ``cmp_top`` with ``--record`` and every project
check. Both levels passed sign-off::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

One project check failed: flat timing's boundary check found the pattern
slice into ``u_part2`` 5.1 ps after its 700 ps budget, in both modes::

  func  u_part2  pat_*      input  max     705.1     700.0 pat_expect[115]        FAIL
  FAIL boundary/u_part2/pat_*/input/max
  boundary FAIL: 1 outside the budgets, 1 not pending, 0 stale pending rows

The slice runs from the top's north pin through its port buffer and one
``BUFx4f`` channel repeater that drives the M7 stretch across the north
row (79.7 ps). The top's spare groups in the north margin stood where the
tree stage places the slices' port buffers and first repeaters, which
legalizing pushed aside (run 25, trials A and D). Since ``make handoff``
needs flat timing, it stopped there, and no hand-off was written. Every
other project check passed with its planted faults, the spare cell check
among them. The trials of run 27 and the release, run 28, follow.

.. list-table:: Sign-off figures of run 26
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
   * - Setup at SS, ``func``
     - +35.5 ps
     - +36.7 ps
   * - Hold at FF
     - +1.7 ps
     - +1.2 ps
   * - Power on the workload at TT
     - 92.236 mW
     - 387.948 mW
   * - Static drop, worst rail
     - 0.54%
     - 1.54%
   * - Standard-cell area, spares included
     - 3,398.9 um2
     - 4,267.8 um2
   * - Placed cells
     - 21,137
     - 26,023
