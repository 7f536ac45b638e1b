Run 46: release 1.8.1 (interface statements, the four-state check's clocks)
===========================================================================

Release 1.8.1 follows release 1.8 (run 43, commit ``205e6cd``) with
documents and one project check changed, and no change of RTL, bench,
constraints, flow or settings:

* ``50222e7``: eleven statements of the interface document and the
  integration notes added or corrected (transfer cost, reset length at both
  grades, ``CORE_RESET_SEEN`` after overlapping resets, ``CONTROL`` bits
  31:2, unlisted bits, unaligned reads, event records after a core reset,
  the edge at which a slot enters each status figure, a transfer accepted
  as the core reset is seen, the constraint files' SDC helper, and the
  partition's chain length).
* ``be6810d``: the integration notes name release 1.8's views as the
  released ones; they had still named run 40's.
* ``e964d1f``: the four-state check drives ``clk_axi`` so that each of its
  rising edges falls on a rising edge of ``clk_core``.

The four-state check's clocks
-----------------------------

The check's bench had toggled ``clk_core`` every 0.5 ns and ``clk_axi``
every 1.0 ns from 0. ``clk_axi`` then rose at 1.0, 3.0 and 5.0 ns, on
falling edges of ``clk_core``, so the reset synchronizers' copy stage, the
READY gate, the core's ready level and the request and acknowledge levels
were sampled half a core cycle away from the block's clocking. One process
now drives both clocks, and ``clk_axi`` rises in the same time step as
every second rising edge of ``clk_core`` (0.5, 2.5, 4.5 ns). A probe module
run with the check for its first 8 ns (not committed) printed exactly those
edges, with ``clk_core`` at 1 at every rise of ``clk_axi``.

On the stitched netlists of both levels built from ``e964d1f``'s sources:

.. list-table:: Four-state check
   :header-rows: 1

   * - Bench
     - ``make xcheck``
     - ``make xcheck-faults`` (read valid never reset)
   * - Release 1.8's clocks (``clk_axi`` on falling edges of ``clk_core``)
     - XCHECK PASS
     - not run with this bench
   * - Release 1.8.1's clocks
     - XCHECK PASS
     - XCHECK FAIL, ``rvalid`` unknown from 20.5 ns: caught

The corrected check finds no unknown control output after reset. Its
report now prints times with ``$realtime``; with ``$time`` an edge at
20.5 ns printed as 21 ns.

CI
--

``.ci/run`` from a fresh clone of ``e964d1f`` with an empty ``HOME`` and an
empty build folder passed in 13 minutes (``make ci``, the corrected
four-state check and its planted fault among its steps).

The release build
-----------------

``make signoff THREADS=8`` in a fresh clone of ``e964d1f`` with an empty
build folder, on a machine whose build cache had been emptied, ended
without an error after 95 minutes: SIGNOFF PASS for ``cmp_part``,
``cmp_top``, ``cmp_part_g900`` and ``cmp_top_g900`` (the lock compared), and
every project check and planted fault passing.

The layout is run 43's by every figure compared:

* ``runs/signoff.csv``, which the four sign-off runs write anew, came out
  byte for byte as run 43 had left it (94 lines), so no sign-off figure
  changed.
* ``make clock-check`` reported the same lines as run 43: flat timing's
  reference 12.2 ps after the top's at SS and 3.8 ps before it at FF,
  correlation 0.00 ps at 25,272 registers and clock pins, lags of
  ``u_part0`` to ``u_part3`` +52.6 / +13.2, -7.8 / -26.3, +42.0 / +11.0 and
  -8.9 / -19.1 ps at SS / FF, ``clk_axi`` +6.3 and +6.9 ps.
* Flat timing: setup +108.1 ps at 1,000 ps and +8.1 ps at 900 ps, hold
  +19.1 ps at SS and +3.1 ps at FF; boundary PASS at both grades,
  ``u_part0``'s pattern slices at 674.5 ps at 900 ps.
* The flow's final reports: 953 hold buffers and 261 clock buffers in the
  partition, 1,712 and 349 at the top.
* The routed top's picture, drawn by ``make cmp_top-route-picture`` and
  reduced as run 43's was, is pixel for pixel run 43's (0 pixels differ).

.. image:: pictures/46-cmp_top-routed.png
   :width: 600

Sign-off excerpts (run 46, ``build/signoff/*/report.json``):
``cmp_part`` 28 passed, setup +78.2 ps, hold +3.1 ps at FF, power 92.168 mW;
``cmp_top`` 29 passed, setup +118.7 ps, hold +3.4 ps at FF, power 387.886 mW;
``cmp_part_g900`` 28 passed, setup +3.2 ps, power 102.304 mW;
``cmp_top_g900`` 29 passed, setup +18.7 ps, power 430.540 mW.

Release 1.8's two missed targets stay open unchanged: the partition's setup
at 1,000 ps (+78.2 ps against 79.0) and the top's power at 1,000 ps
(387.886 mW against 387.341). No attempt was made on either in this run.
