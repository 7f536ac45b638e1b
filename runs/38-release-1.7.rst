Run 38: make signoff from a clean checkout, release 1.7
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``f6234b7`` with an
empty ``build/`` built both levels by the full flow at 900 ps, the
hand-off views of both grades, ran the sign-off command on all four
configurations with ``--record`` (the rows of ``runs/signoff.csv`` are this
run's), and every project check, in 95 minutes 37 seconds, and ended with exit 2. The lock was compared at all
four levels. The flow's inputs are those of ``e02efb1``, so the layout is
run 36's, and every figure of the layout equals run 36's.

::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN cmp_part_g900 (not signed off): 27 passed; open: clocks
  SIGNOFF OPEN cmp_top_g900 (not signed off): 28 passed; open: levels
  cmp_part_g900 port_skew/func/SS/clk_core: 0.045859 ns (at most 0.045), rsp_data_q[35]$_DFF_P_/CLK at 0.2245, mean 0.2703; 24 of 565 port registers over [open]
  cmp_top_g900 levels: build/signoff/cmp_part_g900/report.json says OPEN

At 900 ps the one open item is the partition's response registers'
port skew, 0.9 ps over the limit (``signoff/pending``, runs 36 and 37); the
top is open because its partition is. Everything else passes at both
grades: the grade's workload ran at 0.9 ns (``+period_ns=0.9``), and its
power and drop checks pass.

.. list-table:: Sign-off figures (run 38)
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
     - ``cmp_part_g900``
     - ``cmp_top_g900``
   * - Setup at SS (ps)
     - +86.5
     - +118.1
     - +11.5
     - +18.1
   * - Hold at SS and FF (ps)
     - +25.1, +1.0
     - +17.0, +2.4
     - +25.1, +1.0
     - +17.0, +2.4
   * - Power on the workload at TT (mW), leakage
     - 92.173, 1.581
     - 387.798, 0.329
     - 102.309, 1.581
     - 430.444, 0.329
   * - Static drop, worst rail
     - 0.51%
     - 1.54%
     - 0.57%
     - 1.71%

Flat timing: at 1,000 ps setup +102.6 ps at SS and hold +2.7 ps at FF,
every instance inside the grade's budgets (boundary PASS); at 900 ps
+2.6 and +2.7 ps, and the near row's pattern slices at 688.0 and 675.6 ps
against 675 (boundary OPEN, pending). Equivalence of both final netlists:
EQUIVALENT, the planted AND-to-OR changes NOT-EQUIVALENT. SLVT: 258 cells
in the partition (1.18%), 882 at the top (3.30%), 1.68% over the chip.

Every project check passed with its planted faults but ``make
scan-sim-final``, whose verdict read the same three simulator warnings
from the SLVT copy of the register models as in run 36, while every chain
passed. With the build of this run kept, the checkout was brought to
``de2baf9`` (the flush models of ``e0c8889``; no layout input changed, and
no stage ran again) and ``make scan-sim-final scan-sim-final-faults`` ran
there::

  PASS cmp_part: 4 chains, 4853 flops, 347 bits checked
  PASS cmp_top: 23 chains, 24954 flops, 4946 bits checked
  caught part_si_tied: chain 2: 54 of 87 bits wrong, no marker came out
  caught top_links_swapped: chain 17: 356 of 392 bits wrong, 908 flops expected, the marker came out after 907

So release 1.7 is this run's layout and sign-off with the flush of
``e0c8889``. One ``make signoff`` from a clean checkout of ``de2baf9`` or
later was not run in this session. ``.ci/run`` passed from a fresh clone of ``de2baf9`` with an
empty ``HOME`` in 38 minutes 34 seconds, beside this run (18 minutes 50
seconds at ``e02efb1``, beside run 36).

Against release 1.6 (run 34): setup at 1,000 ps +86.5, +118.1 and
+102.6 ps (partition, top, flat) against +34.2, +36.2 and +45.2; hold at
FF +1.0, +2.4 and +2.7 ps against +3.3, +3.2 and +3.5; power 92.173 and
387.798 mW against 92.051 and 387.341 mW; 111,378 placed cells in the
chip without spares against 107,803, with 960 and 2,433 hold buffers
against 885 and 1,901. The chains are 1,213 (three) and 1,214 flops in the
partition and 908, 908, 909, 908, 908, 909 and 92 at the top.

.. image:: pictures/36-cmp_part-routed.png
   :width: 400

The routed partition (run 36's layout, which this run rebuilt): the
alignment macros under the pattern pins, the counter macros in two rows,
and the port bands along the north, south and east edges.
