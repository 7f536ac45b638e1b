Run 36: make signoff at commit e02efb1, first attempt at release 1.7
====================================================================

``make signoff THREADS=8`` in a fresh clone of commit ``e02efb1`` with an
empty ``build/`` built both levels by the full flow at 900 ps on the
grade's second budget table, the hand-off views of both grades, ran the
sign-off command on all four configurations with ``--record``, and every
project check. The lock was compared at all four.

::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL cmp_part_g900 (not signed off): 25 passed; failed: power, ir, clocks
  fail period/clk_core: the workload test=workload runs clk_core at 1 ns, and the mode func signs it off at 0.9 ns; pass the bench that period in power.workload
  fail port_skew/func/SS/clk_core: 0.045859 ns (at most 0.045), rsp_data_q[35]$_DFF_P_/CLK at 0.2245, mean 0.2703; 24 of 565 port registers over

``cmp_top_g900`` failed its power check on the same count, and its levels
check on the partition's FAIL. Its slack check passed.

Causes and fixes
----------------

The grade's configurations gave the power check no workload of its own,
so the bench ran at its default period of 1.0 ns against the grade's
0.9 ns; the drop check, which works at that power, failed with it. The
locked bench takes the period as ``+period_ns``, so both grade
configurations now run ``test=workload +period_ns=0.9`` (``[power]
workload``).

The partition's response registers stand on an early branch that the
flow aimed at a 36 ps lead over the mean clock arrival at SS. The branch
steps by a whole delay buffer, and it came to 41.2 ps in the flow and
45.9 ps on sign-off's parasitics, over the 45 ps (5% of the period) that
sign-off allows a port register at 900 ps; at 1,000 ps the limit is 50 ps
and ``cmp_part`` passed. Run 37 aimed the branch at 26 ps and failed at
the top's clock tree stage; the release keeps this layout and lists the
0.9 ps in ``signoff/pending`` (run 37).

Figures of this layout
----------------------

At 1,000 ps, sign-off: partition setup +86.5 ps at SS and hold +1.0 ps at
FF, top +118.1 and +2.4 ps; power on the workload at TT 92.173 mW
(partition, 1.581 mW of it leakage) and 387.798 mW (top); static drop
0.51% and 1.54%. At 900 ps the partition's setup was +11.5 ps. Flat timing
(``make flat-timing``): at 900 ps +2.6 ps setup at SS and +2.7 ps hold at
FF; at 1,000 ps +102.6 and +2.7 ps; boundary PASS at 1,000 ps and OPEN at
900 ps on the two pending near-row pattern figures (688.0 and 675.6 ps
against 675). SLVT cells: 258 in the partition (1.18%), 882 at the top
(3.30%), 1.68% over the chip.

Every project check passed, with its planted faults, but ``make
scan-sim-final``: every chain of both levels passed on the final netlists
(4 chains and 4,853 flops, 23 chains and 24,954 flops), and the verdict
failed on three simulator warnings (``ifnone takes a simple path``) from
the SLVT copy of the kit's register models, which no netlist uses. Commit
``e0c8889`` copies only the logic cells for SLVT, and both flushes then
pass on this run's netlists. ``runs/signoff.csv`` holds this run's rows
until run 38 writes its own.

.. image:: pictures/36-cmp_top-routed.png
   :width: 600

.. image:: pictures/36-cmp_part-slvt.png
   :width: 400

.. image:: pictures/36-cmp_top-slvt.png
   :width: 600

The routed top, and both levels with their SLVT cells in red, drawn three
times their size (``make slvt-pictures``): in the partition the pattern
input buffers along the north edge, at the top
the slices' port buffers along the north edge, the channel buffers of the
far row's slices and the paths of the counter read multiplexer.
