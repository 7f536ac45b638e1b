Run 29: release 1.5 trials, the stage registers' hold and the partitions' lead
==============================================================================

Run 28's top missed hold at FF by up to 3.0 ps at 17 stage registers behind
the partitions' ``sum_*`` outputs, and kept 32.9 ps of setup at
``u_part0``'s pattern slices, under release 1.5's +34.7 ps. These trials
start from run 28's partition and top (commit ``2506117``), are built with
``THREADS=8`` (the top's stages with 4 threads) in scratch copies of the
checkout, and are judged by the flow's report, flat timing at SS and FF and
``signoff run signoff/cmp_top.toml --only slack``. One more measures the
spares' power on run 28's partition.

.. list-table:: Top trials
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Sign-off setup / hold at the top
     - Pattern room
   * - L
     - the top's ECO pads to 9 ps in place of 3
     - 1,796
     - +32.6 / -4.3 ps (18 stage registers miss)
     - 5.6, 47.1, 12.0, 50.6 ps
   * - M
     - the ECO takes 16 ps of hold uncertainty at the stage registers'
       clock pins (8 in the constraints)
     - 1,711
     - +32.7 / -1.9 ps (7 miss)
     - 5.6, 47.1, 11.9, 50.6 ps
   * - M2
     - 24 ps
     - 2,150
     - +32.6 / +3.2 ps
     - 5.7, 47.2, 12.0, 50.7 ps
   * - M3
     - 21 ps: the ECO's 3 ps, the 5 ps that its routes took and the 8 ps
       by which sign-off read below the flow (run 28), over the
       constraints' 8
     - 1,926
     - +32.6 / +2.9 ps
     - 6.0, 47.5, 12.3, 51.0 ps
   * - N
     - M3 with the partitions' clock pins leading the top's registers by
       the view's insertion less 16 ps in place of 13
     - 1,901
     - +35.6 / +3.2 ps
     - 7.1, 48.6, 13.4, 40.2 ps

In L the ECO's repair met its 9 ps on its own estimates, but its routes and
sign-off's extraction took the stage registers' hold down again: the
margin acts on every end, while the gap lies at these registers, whose
clock pins sign-off reaches later (run 28). M to M3 widen the hold
uncertainty at those pins alone, in the ECO's repair only. In M3 the
partitions' registers are clocked 1.6 to 4.8 ps before the top's at SS
(flat timing means 575.2, 576.0, 572.9 and 573.2 ps against 577.6), and the
top's worst setup is the pattern slice into ``u_part0``, read through the
partition's view. N clocks them 3 ps later: within 2 ps of the top's at SS
and 8.0 to 8.7 ps after them at FF, where the partitions' pattern and
response inputs keep 20.5 ps or more of hold in flat timing. Flat timing of
N: +45.7 ps of setup at SS and +3.5 ps of hold at FF. N is the top of run
30 (commit ``c864762``).

The spares' power
-----------------

Run 28's partition without its spares (``spare_mix`` taken out of the
settings, built and judged the same way) draws 91.953 mW against 92.051 mW
with them, so the spares' own power there is 0.098 mW, of which their cells
draw 0.093 mW by sign-off's ``power/instances.tsv``. Without spares the
full flow draws 0.159 mW more than release 1.4's ECO (91.794 mW). The
attempts to take that back are in run 27 (trials p9 and p10).
