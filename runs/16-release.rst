Run 16: make signoff from a clean checkout, release 1.0
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``50afd9b`` with an
empty ``build/`` took 31 minutes 49 seconds and ended with exit 0. It built
both levels from synthesis to GDS and the hand-off views, ran the sign-off
command at each level with ``--record`` (the figures in
``runs/signoff.csv`` are this run's), and every project check with its
planted faults::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cmp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 2.6243 % (at most 2), 18.4 mV at u_part0 (129.071, 117.008)
        fail drop/VSS: 2.9491 % (at most 2), 20.6 mV at u_part3 (348.998, 266.229)
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
   * - Setup at SS, ``func``
     - +33.6 ps
     - +2.4 ps (``pat_expect[361]`` into ``u_part2``)
   * - Hold at FF
     - +2.0 ps
     - +5.5 ps
   * - Static drop, VDD and VSS
     - 0.45%, 0.51%
     - 2.62%, 2.95%, open
   * - Power, workload at TT
     - 91.9 mW
     - 386.6 mW with the partitions
   * - Clock latency and skew at SS
     - 240.8 ps mean
     - 550.6 ps, 22.8 ps
   * - Die area (goal)
     - 32,381 um2 (32,500)
     - 208,367 um2 (208,500)
   * - Mutants caught
     - 29 of 30
     - 27 of 30
   * - Placed cells, no macros or physical cells
     - 21,303
     - 27,300

Flat timing of the released layout gave +1.0 ps of setup at SS (into
``u_part2``) and +3.1 ps of hold at FF, in both modes. The view check
passed 27 items, the floorplan and scan check 21 and 46, the scan flush
all 23 chains, and the targets check 0% SLVT and no M7 wire in the
keep-out; each failed on its planted faults. The top's hold buffers by
class: 800 on partition outputs, 1,367 on shift paths, 360 on slices into
the partitions, 308 from top inputs to top registers, 483 between top
registers and 58 others, 3,376 in all.

The top is not signed off. Its static drop at the partitions stays in
``signoff/pending`` (run 15 gives the attempts). Its setup into the far
row, +2.4 ps at sign-off and +1.0 ps flat, has little margin, and two
boundary figures lie outside the second budgets (Port budgets,
section After the rebudget).

The crossing slices' spacing rule leaves global routing near its limit
over the north row. A trial partition with its M6 supply straps twice as
dense, built with the same top flow, ended global routing with four
far-row slices over the 320 ps slew limit (up to 573 ps), so the top's
layout is sensitive to changes beneath those routes. The trial went no
further.

