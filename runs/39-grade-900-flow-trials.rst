Run 39: flow trials on release 1.7's two open items at 900 ps
==============================================================

Release 1.7 (run 38, commit ``f6234b7``) left the 900 ps grade open on the
partition's response registers' port skew (45.9 ps at SS against 45) and
on two near-row pattern figures outside the grade's second budgets in flat
timing (688.0 ps at ``u_part3`` and 675.6 at ``u_part1`` against 675). This
run is eight layouts of both levels at the flow's grade (900 ps), each
from the working changes of the step before, on the main line at
``722bef5`` and its working tree. None of them is released: the last one
closes the partition's port skew and the top alone at 900 ps in the
flow, but misses flat timing at 900 ps by 0.5 ps of setup (release 1.7:
+2.6 ps) and leaves three instances' pattern pins past the budget (release
1.7: two). The changes
stand on the branch ``wip-900-flow`` (commits ``c5c2325`` for the layout
tools' checks of the new stage, ``f35aa7d`` for the flow of 39A to 39E and
``0768637`` and ``9d65ce0`` for 39F to 39H); the main line
keeps release 1.7's flow, so ``make`` there still builds run 38's layout.

Figures are the flow's own extraction read in the sign-off constraints
(``func``, top alone with the partition's views) unless they say flat, in
which case they are ``scripts/flat_timing/flat_timing.tcl`` at 900 ps in
``func``. Sign-off figures name the sign-off command.

What was read first
-------------------

On run 38's layout the near row's slice ``pat_mask[406]`` into
``u_part3/pat_mask[22]`` (688.0 ps in flat timing) ran through two delay
cells at the top (``hold10069`` and ``hold10640``, 50.3 ps at SS) and two
inside the partition. In flat timing at FF the path kept 35.6 ps of hold;
the top alone with the partition's views kept 19.6 ps. The top's ECO had
added ``hold10640`` because it read 10.0 ps where sign-off's constraints
read 15.6 ps:

* The ECO reads the constraints before it extracts the routed wires, and
  the constraints measure the mean clock arrival, from which every port
  delay counts, as they are read. Read so, the top's reference for
  ``clk_core`` came 5.5 ps before sign-off's at FF and 5.4 ps before it at
  SS, so the ECO asked the top's inputs for 5.5 ps of hold that sign-off
  does not ask. In the partition the same order put the reference 2.4 ps
  after sign-off's at FF: the partition's inputs kept 3.2 ps of hold in the
  flow and 1.0 ps at sign-off, and its layout mode's 3 ps of extra hold on
  the inputs covered exactly that.
* An SLVT twin of a delay cell takes some 1.4 ps off a path at FF and 5 ps
  at SS (``u_part3``'s worst slice: two twins gave 9.9 ps of setup for
  2.8 ps of hold); the ECO's SLVT step left delay cells out.

The partition's response registers led the mean by 44.4 ps on average at
SS on the routed wires, and their furthest, ``rsp_data_q[35]``, by 46.5 ps
(sign-off 45.9).

The five layouts
----------------

39A
  The ECO and the final report read the port delays again after
  extraction; the partition's ECO holds an early branch whose mean lead
  passes 40 ps under it, with a delay buffer and sizes ahead of the
  branch; the top's delay cells may take SLVT. The response registers
  came to 30.2 ps, and sign-off passed the partition's clocks at 900 ps
  (``signoff run`` with ``--only timing,clocks``: port skew 41.7 ps, now
  ``pat_expect_q[65]``; setup +11.5 ps, hold +1.0 ps). With the partition's
  views changed, the top was laid out anew from its floorplan, and its
  detailed route ended on one short (M4, in the tag line), which stopped
  the stage.
39B
  A route that ends on ten markers or fewer routes their nets again once.
  The top routed clean but closed at -20.4 ps of setup (``u_part2``'s
  slices) and -6.0 ps of hold (``u_part0``'s). Two causes were read. The
  clock tree stage's setup repair changes the tree and then pads the hold
  that this breaks; that step put 782 delay cells in (174 in run 38),
  725 of them on ``u_part2``'s slices, which ``routed_hold_only`` keeps
  for the ECO in the hold repair proper. And the ECO's own routing moved
  wires that it did not touch: 1,034 slice nets were routed anew, the
  longest detours up to 53 um shorter, and ``u_part0/pat_mask[110]``, timed at +5.8 ps of hold by the
  ECO's repair, came back at -9.2 ps, its crossing net straightened from
  249.4 to 205.9 um.
39C
  Setup repair before routing leaves the ``routed_hold_only`` ends out of
  its hold step; the SLVT step comes after the ECO's incremental global
  route; the top runs the ECO a second time on its own routes, for hold
  alone (stage ``eco_hold``). The partition closed at +2.7 ps in the flow,
  the top alone at +19.7 ps of setup, but at -5.9 ps of hold
  (``u_part0/pat_expect[115]``, whose crossing net the second pass's
  routing straightened from 243.3 to 206.0 um) and -1.1 ps at ``u_part3``,
  where the maximum budgets held hold repair back. Flat timing at 900 ps:
  setup -3.6 ps, and every instance had pattern pins past 675 ps (679.9,
  677.5, 682.4 and 685.0 ps at ``u_part0`` to ``u_part3``).
39D
  The partition's layout mode asks its inputs for no more hold than
  sign-off (the 3 ps were the reference's error), and the second ECO pass
  pads hold without the maximum budgets. The partition closed at +8.4 ps
  of setup and +3.0 ps of hold at FF in the flow; the top alone at +10.1
  and -1.2 ps (``u_part0/pat_mask[111]``, straightened from 253.4 to 206.1
  um in the second pass). Flat: setup -16.7 ps.
39E
  The route stage routes again the crossing nets whose wire passes the
  span of their pins by over 5 um (122 of 768; 77 stayed on such a
  detour), and the top holds its slices to their minimum budgets 12 ps
  early. The top alone at 900 ps closed at +9.8 ps of setup and +0.9 ps of
  hold at FF in the flow; the ECO held 124 of the 1,680 partition inputs
  to their minimum budgets, against 501 to 1,038 in 39B to 39D. Flat
  timing at 900 ps: setup -17.2 ps, hold -8.2 ps; pattern pins up to 684.4, 696.4, 708.0 and 701.2 ps at
  ``u_part0`` to ``u_part3``.
39F
  The partitions are clocked 8 ps earlier against the top's registers
  (``block_lead_offset`` 8, ``u_part0`` 72, ``u_part2`` 68), since in 39E
  they had come 12 to 15 ps later at FF than in run 38 (next section).
  The top alone closed at +11.7 ps of setup and +3.3 ps of hold in the
  flow. Flat timing at 900 ps: setup -5.8 ps at ``u_part2``'s pattern
  inputs, hold -5.9 ps at the fail flag, whose flat reference register
  lies in the far row.
39G
  8 ps earlier again (0, 64 and 60), the fail flag asked for 70 ps more
  hold in the ECO like the top's scan outputs, and ``clk_axi`` matched
  with up to 28 delay buffers: with 16 the tree stage stopped with
  ``clk_axi`` 42.6 ps ahead of ``clk_core``. The top alone closed at
  +9.1 ps of setup and +3.1 ps of hold in the flow. Flat timing at 900
  ps: hold +3.1 ps, setup -5.2 ps (pattern inputs: -0.5, -2.9, -5.2 and
  -2.8 ps at ``u_part0`` to ``u_part3``). The flat reference lay 22.3 ps
  after the top's registers at FF and 12.0 ps at SS.
39H
  On 39G's slice into ``u_part2/pat_expect[35]`` the port and channel
  buffers and the delay cells were LVT: the second ECO pass had padded
  the slice after the SLVT step. With the SLVT step at the end of the
  second pass too (598 more cells, 592 kept after leakage recovery), the
  flow's own report of the top reads +15.0 ps of setup and +2.8 ps of hold
  at FF. Flat timing at 900 ps: setup -0.5 ps (``u_part2``'s pattern
  inputs; -0.5, 3.4, 6.0 and 9.7 ps over the four instances), hold +3.1
  ps; pattern pins up to 674.9, 678.6, 685.7 and 687.4 ps at ``u_part0``
  to ``u_part3`` (0, 20, 28 and 17 pins past 675).

Why flat timing moved away
--------------------------

Flat timing counts the top's port delays from the mean clock arrival over
all registers. In run 38 that mean lay 18.0 ps after the top's own
registers at FF and 21.3 ps at SS; in 39E 28.3 and 25.9 ps. The flow
balances each partition's lead on the top's registers at SS only, and in
39E the partitions' registers came 12 to 15 ps later at FF against the
top's registers than in run 38 (mean arrival at FF: top 384.0 ps,
partitions 437.9, 399.9, 439.0 and 403.7 ps; run 38: 392.8, 432.9, 396.8,
432.5 and 400.8 ps). The top's own sign-off reads the slices' hold from
the top's registers, so every ps of that offset at FF is hold padding that
flat timing does not need and pays for at SS, and the flow's fixed 20 ps
for the maximum budgets fell 6 ps short. Each change of the partition's
views re-lays the top from its floorplan, and the trials moved the top's
result by tens of ps (39B against run 38) for views that differ by under
10 ps at any pin.

Sign-off on 39E
---------------

``signoff run signoff/cmp_part_g900.toml --only timing,clocks`` on 39E's
partition (the row of ``signoff/pending`` that the main line keeps for the
port skew fails as stale, since nothing fails under it)::

  PASS  slack        36 of 36 items passed, 165 s
  FAIL  clocks       10 of 11 items passed, 395 s
          fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row ...
  figures: period_ns=0.9 setup_slack_ns=0.009043 hold_slack_ns=0.001991 timed_endpoints=24576 ...
  port_skew/func/SS/clk_core pass 0.040822 ns (at most 0.045), pat_expect_q[65]$_DFF_P_/CLK at 0.2272, mean 0.2681

So the partition alone closes at 900 ps with the port skew inside its
limit: setup +9.0 ps, hold +2.0 ps, port skew 40.8 ps (run 38: +11.5,
+1.0 and 45.9 ps). The other checks were not run on 39E.

``signoff run signoff/cmp_top_g900.toml --only timing,clocks`` on 39E's
top, with 39E's partition views::

  PASS  slack        36 of 36 items passed, 145 s
  PASS  clocks       16 of 16 items passed, 1604 s
  PASS  sdc          23 of 23 items passed, 1606 s
  setup/func/SS pass 0.000319 ns (at least 0), pat_expect[282] to u_part2/pat_expect[26]
  figures: period_ns=0.9 setup_slack_ns=0.000319 hold_slack_ns=0.002462 ...

So the top alone also closes at 900 ps at sign-off, at +0.3 ps of setup
(the flow's own extraction read +9.8 ps on the same far-row slices) and
+2.5 ps of hold, while flat timing of the same layout misses by 17.2 ps.
39F and 39G were not run through sign-off. 39H's top (its partition is
39E's, unchanged since 39D) with ``--only timing,clocks``::

  PASS  slack        36 of 36 items passed, 155 s
  PASS  clocks       16 of 16 items passed, 1551 s
  PASS  sdc          23 of 23 items passed, 1554 s
  figures: period_ns=0.9 setup_slack_ns=0.010839 hold_slack_ns=0.002108 timed_endpoints=26200 ...

So 39H closes both levels alone at 900 ps in sign-off's timing and clocks
(top +10.8 ps setup, +2.1 ps hold), and misses flat timing by 0.5 ps of
setup. Sign-off's other checks, the 1,000 ps grade and the project's own
checks were not run on it.

``.ci/run`` passed from a fresh clone of ``5ff6eef`` (the main line, whose
code is release 1.7's) with an empty ``HOME`` in 14 minutes 57 seconds.

What the next attempt needs
---------------------------

* Flat setup at the pattern inputs: clocking the partitions 8 ps earlier
  gained 11.4 ps (39E to 39F) and 8 ps more gained 0.6 ps (39G); the
  SLVT step after the hold-only pass gained 4.7 ps more (39H). What is
  left to read: the slices' padding for the top's own hold, the far-row
  slices' sign-off extraction (9.5 ps slower than the flow's in 39E) and
  the partition's 9 ps on its pattern inputs.
* 39H through the whole sign-off at both grades, flat timing in both
  modes and the project's checks, and the boundary pending rows set from
  its flat run, before it can be a release.
* The flat offset measured in the ECO and used in place of the fixed 20
  ps and 12 ps, so that the slices' budgets follow the layout.
* The crossing slices routed straight before the ECO times them: one
  incremental route straightened only 45 of 122.
* Kept from the trials: the port delays read after extraction, the
  response branch held under 40 ps, the router's retry on a few markers,
  the slices out of setup repair's hold step, the SLVT step after the
  incremental global route and SLVT delay cells.

.. image:: pictures/39-cmp_top-routed.png
   :width: 400

The top of 39E (not released): the same floorplan as release 1.7, with the
partitions, the east strip and the slices on M7.
