Run 40: release 1.7.1, the 900 ps grade's hold buffer trade
============================================================

Release 1.7 (run 38, commit ``f6234b7``) left the 900 ps grade open on the
partition's response registers' port skew and on two near-row pattern
figures outside the grade's second budgets. Run 39 (run record Run 39:
flow trials on release 1.7's two open items at 900 ps) closed the port
skew on the branch ``wip-900-flow`` and brought its last layout, 39H, to
-0.5 ps of flat setup at 900 ps. This run reads 39H's remaining paths,
adds a trade of hold buffers to the top's ECO, merges the branch into the
main line (commit ``39f2f65``) and builds it by ``make signoff`` from
clean checkouts: once at ``39f2f65`` (layout 40C) and, with the last
change of the trade and a mended project check, at ``59ab527`` (layout
40D), which is release 1.7.1.

Trials on 39H's routed top
--------------------------

Each trial ran the top's two ECO passes and its final stage again on 39H's
routed database (``route.odb``), with the flow's own settings, and timed
the result flat with ``scripts/flat_timing/flat_timing.tcl`` at 900 ps in
both modes. The figures per pin are the flat run's and a run of the top
alone with the partition's views and the ECO's constraints (layout mode,
the partitions' budgets).

What was read
  On 39H's worst slices into ``u_part2`` (``pat_mask[112]``, flat setup
  -0.5 ps) flat timing at FF kept 36.3 ps of hold and the top alone 11.8
  ps, against the ECO's margin of 3 ps. The slice ran through the port
  buffer, a channel buffer and two SLVT delay cells of the top
  (``HB1xp67``, 39.5 ps at SS), then a delay cell, the input buffer and a
  second delay cell inside the partition. The smallest SLVT delay cell
  gives 11.3 ps at FF for 19.1 ps at SS, a ``BUFx4f`` 9.6 for 15.1 and a
  ``BUFx3`` 9.8 for 15.4 (Liberty, 12 ps slew and 0.7 fF), so the two
  cells kept 8.8 ps of hold at FF past the margin that setup at SS paid
  for. On the same layout the top alone read 15.0 ps of setup at that pin,
  15.5 ps more than flat timing: flat timing counts the top's inputs from
  the mean clock arrival over all registers, 12 ps after the top's own at
  SS.
40A: trade
  On each path under 30 ps of setup against the partitions' maximum
  budgets with the flow's 20 ps margin, each hold buffer takes the master,
  of ``BUFx2``, ``BUFx3``, ``BUFx4f``, ``HB1xp67``, ``HB2xp67`` and
  ``HB3xp67`` in its own threshold voltage, that leaves the most setup
  while every path through it keeps the hold margin; moved cells are
  legalised and their nets routed again. The first pass traded 475 cells,
  the second 302. Flat setup at 900 ps: +2.6 ps (``u_part2``); pattern
  pins up to 676.3, 673.3, 681.0 and 680.1 ps at ``u_part0`` to
  ``u_part3``. ``u_part0``'s worst slice (``pat_expect[35]``) was all LVT:
  the SLVT step had not seen it.
40B: budgets set once
  The ECO set the partitions' maximum delays more than once: in the first
  pass without margin for hold repair and with it for the SLVT step, and
  40A added a call for the trade in both passes. Each call counted its
  delay from the check's required time, which an earlier call's delay had
  already moved, so that a later call did not set the budget that it
  meant; in 40A the SLVT step left ``u_part0``'s worst slice in LVT. Each
  call now removes the delays that it replaces
  (``flow/cmp_top/budgets.tcl``). A probe on 40A's top read 10.1 ps at
  ``u_part0/pat_expect[35]`` without margin, and -9.9 ps with it after
  one, two and three calls alike. Flat setup +2.7 ps; ``u_part0`` 669.6 ps
  (inside 675).
40C: pairs merged
  Where a hold buffer drives another one alone, the second may go and the
  first take the master that keeps the margin less the second's delay at
  FF and 1 ps for the wire. The second pass merged 29 pairs (the first
  none) and traded 290 cells. The flow's own report of the top: +23.8 ps
  of setup and +2.9 ps of hold at FF (39H: +15.0 and +2.8). Flat setup
  at 900 ps +8.2 ps (``u_part2``; 14.1, 14.0, 8.2 and 9.9 ps over the four
  instances), hold +3.1 ps; pattern pins up to 669.6, 673.3, 679.2 and
  681.5 ps.

40C's remaining worst pins (``u_part2/pat_expect[123]``,
``u_part3/pat_expect[45]``) ran through one SLVT ``HB2xp67`` that a
merge had left, with 8.1 and 9.4 ps of hold at FF for the top alone. The
merge chose that cell on an estimate (the removed cell's delay at FF and
1 ps for the wire), and a merged cell was not traded again in the pass.

40D: merged cells traded again
  Once the second buffers are gone, each buffer that a merge kept takes
  the master that the timing then allows (27 of the 29 changed). The
  flow's own report of the top is 40C's (+23.8 and +2.9 ps). Flat setup
  at 900 ps +8.2 ps (14.1, 14.0, 8.2 and 15.8 ps over the four
  instances), hold +3.1 ps; pattern pins up to 669.6, 673.3, 677.7 and
  674.3 ps: ``u_part3`` inside 675.

40D's worst pin into ``u_part2`` (``pat_expect[45]``) runs through one
SLVT ``HB2xp67`` with 7.4 ps of hold at FF for the top alone; the next
smaller cell, ``HB1xp67``, gives 5.8 ps less at FF and would leave 1.6 ps,
under the flow's 3 ps, and the next four pins (675.7 to 676.0 ps) keep 3.0
to 3.8 ps. So ``u_part2``'s pattern figure stays outside 675 ps for the
cause that run 39 found: the top's own sign-off reads the slices' hold
from the top's registers, some 22 ps at FF before the mean over all
registers from which flat timing counts, and the padding that it needs
costs setup at SS. Clocking ``u_part2`` 4 to 8 ps later was weighed on
40A's pins and not run: it would take 2.7 to 5.4 ps of hold at FF from its
pattern pins, and 176 to 229 of them would need new padding, which costs
more at SS than the later clock gains (an estimate from the pins'
figures, not a layout).

The flow changes are commit ``b03b61c`` on the branch (40A to 40C) and
``59ab527`` on the main line (40D); the partition is unchanged (its final
DEF is 39H's, byte for byte), and the top's flow up to routing gives 39H's
routed database again.

make signoff at 39f2f65 (layout 40C)
------------------------------------

``make signoff THREADS=8`` in a fresh clone of ``39f2f65`` with an empty
``build/``, the lock copied in, built both levels by the full flow, the
hand-off views of both grades, ran the sign-off command on all four
configurations with ``--record`` and every project check, in 98 minutes,
and ended with exit 2 on one project check (below). The top's final DEF
equals 40C's.

::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cmp_part_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top_g900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cmp_part_g900 port_skew/func/SS/clk_core: 0.040822 ns (at most 0.045), pat_expect_q[65]$_DFF_P_/CLK at 0.2272, mean 0.2681; 0 of 565 port registers over
  cmp_top_g900 setup/func/SS: 0.019278 ns (at least 0), pat_expect[368] to u_part2/pat_expect[112]
  cmp_top_g900 hold/func/FF: 0.002108 ns (at least 0), u_domain_split.result_first_chain[4]$_DFF_P_/QN to u_domain_split.result_first_chain[3]$_DFF_P_/SI

All four configurations pass, the lock compared, with the grade's
workload at 0.9 ns (``+period_ns=0.9``) for the 900 ps power and drop.

.. list-table:: Sign-off figures at ``39f2f65`` (layout 40C)
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
     - ``cmp_part_g900``
     - ``cmp_top_g900``
   * - Setup at SS (ps)
     - +84.0
     - +119.3
     - +9.0
     - +19.3
   * - Hold at SS and FF (ps)
     - +25.4, +2.0
     - +15.7, +2.1
     - +25.4, +2.0
     - +15.7, +2.1
   * - Power on the workload at TT (mW), leakage
     - 92.168, 1.579
     - 387.847, 0.359
     - 102.304, 1.579
     - 430.496, 0.359
   * - Static drop, worst rail
     - 0.51%
     - 1.54%
     - 0.57%
     - 1.71%

Flat timing (``make flat-timing``): at 1,000 ps setup +108.2 ps at SS
and hold +3.1 ps at FF, every instance inside the grade's budgets
(boundary PASS); at 900 ps +8.2 and +3.1 ps, shift mode +952.1 and +3.1
ps, and the pattern slices at ``u_part2`` (679.2 ps) and ``u_part3``
(681.5 ps) outside 675 (boundary OPEN, both pending). The flat reference,
the mean clock arrival over all registers, lay 12.0 ps after the top's
registers at SS and 22.3 ps at FF.

Project checks: equivalence of both final netlists EQUIVALENT, the planted
AND-to-OR changes NOT-EQUIVALENT; every chain flushed on the final
netlists (``PASS cmp_part: 4 chains, 4853 flops``, ``PASS cmp_top: 23
chains, 24954 flops``) with five planted breaks caught; the four-state
check, the floorplan checks, the view check, the spares, the bench faults
and the targets passed with their planted faults. SLVT: 29 cells in the
partition (0.13%), 1,834 at the top (6.89%), 1,950 of 113,861 over the
chip (1.71%). Cells without spares: 111,207 in the chip; 3,324.3 and
4,333.5 um2; 941 and 2,512 hold buffers. Chains: 1,213 (three) and 1,214
flops in the partition, 908, 908, 909, 908, 908, 909 and 92 at the top.

The one check that failed was ``make hold-classes``: the partition's
``hold4073`` sits on the inverted output of ``rsp_data_q[126]`` ahead of a
repair buffer whose net feeds both functional loads and the next flop's
scan input, so its paths end in two classes, which the check took for an
error; its planted fault ``part_no_class`` was then reported missed, since
the count stopped at the real buffer first. The check now counts such a
buffer in a class of its own (two in the partition), and the planted
two-class fault moves a memory input onto a buffer that drives a scan
input, which the check still refuses (commit ``8270194``). Rerun on this
run's build, ``make hold-classes hold-classes-faults`` passed::

     499     32.46 um2  pattern slice input (pat_*)
     131     11.42 um2  response slice input (rsp_*)
       2      0.12 um2  register to register and shift path, on one net
     251     17.53 um2  memory input (fakeram, fakeregfile)
     941     66.12 um2  hold buffers in all
  caught part_no_class: exit 2, hold buffer hold_planted reaches no register, memory or output
  caught part_two_classes: exit 2, ends in more than one class: memory, shift
  caught top_no_class: exit 2, hold buffer hold_planted falls into no class

make signoff at 59ab527 (layout 40D, release 1.7.1)
---------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of ``59ab527`` with an empty
``build/`` and the lock copied in ran the same steps in 102 minutes and
ended without an error: every step passed. The rows of
``runs/signoff.csv`` are this run's (written by the sign-off command's
``--record``). The partition's final DEF is the first run's and the top's
is 40D's, byte for byte. The hand-off holds the port budgets document
of ``59ab527``, whose table of run 40 gives layout 40C's boundary
(``u_part2`` 679.2 and ``u_part3`` 681.5 ps); the document on the main
line gives 40D's.

::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS cmp_part_g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top_g900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  cmp_top_g900 setup/func/SS: 0.019263 ns (at least 0), pat_expect[368] to u_part2/pat_expect[112]
  cmp_top_g900 port_skew/func/SS/clk_core: 0.040721 ns (at most 0.045), u_tag_line.tag_in[1]$_DFF_P_/CLK at 0.5909, mean 0.6316; 0 of 30 port registers over
  boundary OPEN: 1 outside the budgets, 0 not pending, 0 stale pending rows   (900 ps)
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows   (1,000 ps)
  PASS slvt_share chip: 1.70% (1930 of 113861 cells), limit 35.0%
  caught part_two_classes: exit 2, ends in more than one class: memory, shift

.. list-table:: Sign-off figures of release 1.7.1 (run 40, ``59ab527``)
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
     - ``cmp_part_g900``
     - ``cmp_top_g900``
   * - Setup at SS (ps)
     - +84.0
     - +119.3
     - +9.0
     - +19.3
   * - Hold at SS and FF (ps)
     - +25.4, +2.0
     - +15.7, +2.1
     - +25.4, +2.0
     - +15.7, +2.1
   * - Power on the workload at TT (mW), leakage
     - 92.168, 1.579
     - 387.847, 0.358
     - 102.304, 1.579
     - 430.496, 0.358
   * - Static drop, worst rail
     - 0.51%
     - 1.54%
     - 0.57%
     - 1.71%
   * - Port registers' lead on the mean at SS (ps)
     - 40.8
     - 40.7
     - 40.8
     - 40.7

Flat timing: at 1,000 ps +108.2 ps of setup at SS and +3.1 ps of hold at
FF, every instance inside the grade's budgets; at 900 ps +8.2 and +3.1 ps
(shift mode +952.1 and +3.1 ps), pattern pins up to 669.6, 673.3, 677.7
and 674.3 ps at ``u_part0`` to ``u_part3``, ``u_part2`` outside 675
(pending). Equivalence of both final netlists EQUIVALENT, the planted
AND-to-OR changes NOT-EQUIVALENT; every chain flushed (4 chains of 4,853
flops, 23 of 24,954) with five planted breaks caught; the four-state,
floorplan, view, spares, hold-class, target and bench checks passed with
their planted faults. SLVT: 29 cells in the partition (0.13%), 1,814 at
the top (6.82%), 1,930 of 113,861 over the chip (1.70%). Cells without
spares: 111,207 in the chip; 3,324.3 and 4,334.1 um2; 941 and 2,512 hold
buffers. Chains: 1,213 (three) and 1,214 flops in the partition, 908,
908, 909, 908, 908, 909 and 92 at the top.

``.ci/run`` passed (exit 0) from a fresh clone of ``2a8c223`` (the
release's code with this record's first version) with an empty ``HOME``,
in about 14 minutes, after this run.

Against release 1.6 (run 34): setup at 1,000 ps +84.0, +119.3 and +108.2
ps (partition, top, flat) against +34.2, +36.2 and +45.2; hold at FF
+2.0, +2.1 and +3.1 ps against +3.3, +3.2 and +3.5; power 92.168 and
387.847 mW against 92.051 and 387.341 mW (+0.13% each); 111,207 placed
cells in the chip without spares against 107,803.

.. image:: pictures/40-cmp_top-routed.png
   :width: 400

The routed top of release 1.7.1 (layout 40D): release 1.7's floorplan, with the four
partitions, the east strip and the pattern and response slices on M7.

.. image:: pictures/40-cmp_part-routed.png
   :width: 400

The routed partition of release 1.7.1 (run 39's flow: the response
registers' branch held under 40 ps).

.. image:: pictures/40-cmp_top-slvt.png
   :width: 400

The top of release 1.7.1 with its 1,814 SLVT cells marked in red (``make
slvt-pictures``): the slices' port buffers along the north pins and their
channel buffers and delay cells beside the partitions' pattern pins.

.. image:: pictures/40-cmp_part-slvt.png
   :width: 400

The partition with its 29 SLVT cells marked in red, at the pattern
pins on the north edge.
