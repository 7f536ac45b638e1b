Run 23: the counter change as an ECO on release 1.3's partition
================================================================

Release 1.4 keeps word 0's counters in a register of their own, so that
every in-order stream counts exactly (Brackley-CMP interface, Unload
rules). This record covers the bench on release 1.3's RTL, the change, and
the trials of the ECO on release 1.3's routed partition, each built with
``THREADS=8`` in the checkout's build and judged by the flow's report,
``make eco-flat-timing`` and ``signoff run ... --only frozen,parasitics,slack``.
The release itself is run 24.

.. image:: pictures/23-cmp_part-eco-new-cells.png
   :width: 400

The picture shows the cells that the ECO added, with the macros, drawn by
``make cmp_part-eco-pictures``: they fill the two channels between the
counter macros, where the old cones stood. The routed partition is
``pictures/23-cmp_part-eco-routed.png``.

The bench on release 1.3's RTL
------------------------------

Release 1.4's bench was written from the changed specification. On release
1.3's RTL, 13 of 15 bench items pass, and the two runs that hold the new
tests stop at 200 errors (``make eco-bench-on-start``)::

  fail run/test=counters,then=unloads: BENCH FAIL (200 errors), after: ERROR [partition ports, odd into two-word] sum_overrun is 1 at edge 15, expected 0
  ERROR [partition ports, one-word unloads] counters of word 0, slice 0: 01010102, expected 0304050b
  ERROR one-word unloads in one domain: STATUS 000000e0, expected 000000c0
  ERROR counters of chain 47 flops 0 to 3: 00020000, expected 05ff0305
  fail run/test=control,then=overrun: BENCH FAIL (200 errors), after: ERROR [cycle 26060] odd gapless: STATUS 000000a0, expected 00000080
  ERROR [cycle 27518] counters of chain 0 flops 0 to 3: 00000000, expected 01010201

In the one-word unloads a flop that fails in every pattern reads 2 where
the model has 255, and in the gapless 3-word stream of ``test=control``
195 counter reads differ. On the patched RTL all 15 items pass, in 34 s.

The change
----------

The synthesis of the patched RTL has 17,464 cells against 16,457, and 4,853
registers against 3,828. ``flow/eco/cones.py`` finds 3,152 of 12,578 end
points changed: the 1,024 counters of the update register and the 32 of
the read data (their source multiplexer has a fifth input), the 2,050 pins
of the 1,025 new registers, the bank's address, enable and write pins, and
three clock gate enables. Another 2,312 end points, the memories' write
data among them, have cones of other cells but the same truth table, and
stay. The new cones hold 7,650 cells. They replace the counter's source
multiplexer, increment and read multiplexer, and 8,222 cells of the old
cones are removed as dead.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a1
     - new cells at the mean place of their neighbours, legalized
     - detailed routing left 6,277 markers. The legalizer had packed the
       new cells in blobs: 8,157 global-route edges over capacity, up to
       141% near (43, 92) um
   * - a2
     - the placer spreads the new cells to 0.62 between the locked start
       cells, with routes in view
     - 119 edges over, routed clean in one pass; flow setup +29.5 ps
   * - a3
     - sign-off on a2
     - parasitics failed on 2,228 nets, power and drop stopped: the new
       registers' names lacked the escaped brackets that the netlist
       readers expect. Escaped since; with that, frozen, parasitics and
       slack passed, setup +33.8 ps
   * - a4
     - flat timing on a3
     - the repairs had resized start cells, among them the port buffer
       of ``pat_expect[83]`` (BUFx2 to BUFx6f), and the pattern room of
       ``u_part1`` fell from 47.7 to 43.2 ps. Every start cell is held
       since
   * - a5
     - start cells held
     - sign-off setup +28.7 ps: the setup repair pads hold on the
       estimates, which read the clock tree slow, and had put a BUFx2 on
       83 pattern inputs (+24 ps on ``pat_expect[6]``). Holding the start
       nets as well made the repair take itself back ("it cost hold
       slack", setup -234.6 ps). The 83 buffers are taken out again
       after the repair since, and the ECO stage pads what truly misses
   * - a6
     - a5 with the port buffers taken out
     - sign-off setup +33.9 ps, hold +3.1 ps; but a counter-address input
       of ``u_part3`` missed its minimum budget by 0.3 ps in flat timing
   * - a7
     - the word-0 gate's clock, several ways (below)
     - the gate beside the root buffer, sized ICGx5: every figure at or
       above release 1.3's

The partition's budgets count from the mean clock arrival at all of its
registers, so the word-0 registers and any shift of the start tree move
every port's figures. The tree builder gives the word-0 gate a tree four
buffers deep, with some 166 ps from gate to flops, whatever the cluster
settings, so the gate's place on the start tree decides where its 1,025
registers come out:

.. list-table::
   :header-rows: 1

   * - Where the word-0 gate hangs
     - Word-0 registers against the start registers
     - Start registers' mean, routed, against release 1.3 (SS)
   * - beside the start gates, on ``clknet_leaf_0_clk_core``
     - 29 to 31 ps late on the estimates
     - not routed
   * - on the clock port's net, behind a buffer beside the root
     - aligned
     - +8.9 ps, the port's weak driver loaded (+2.9 ps at the root's
       input); flow setup +10.0 ps
   * - on the root's net, behind a buffer beside the root
     - +3.8 ps routed
     - +6.0 ps (FF +4.6 ps); a6
   * - on the root's net, the gate beside the root, sized ICGx5
     - 9 ps ahead at SS, 11 ps at FF, routed
     - +4.7 ps (FF +3.3 ps); the mean of all registers +2.8 ps at SS and
       +0.9 ps at FF

With the last, the trial sign-off gave partition setup +36.5 ps and hold
+3.1 ps at FF, the top +39.7 ps and +1.6 ps on the new views, flat timing
+47.2 ps and +3.2 ps, and every pattern slice more room than in release
1.3. The routes of the change still move 46 of the start tree's 186 nets,
two of which gain a pin and the rest of which the router rips up around
the new cells, so the start tree stays some 5 ps later at SS. The word-0
registers aim 15 ps ahead of the start registers on the estimates to make
up for it (``flow/eco/settings.tcl``).

The counter loop
----------------

The loop's worst setup slack at SS, in the flow's timing of the final
databases, was 188.0 ps into the update register in release 1.3, from
``select_writeback[0]``. In release 1.4 it is 123.0 ps into the update
register and 87.4 ps into the word-0 register, both from ``select_zero``,
which drives the held source of all 1,024 counters through a buffer tree.
The worst setup paths of the partition stay its pattern inputs.

Figures
-------

The figures of the release are those of run 24. The ECO's frozen figures
there are: 9,496 cells added, 8,222 removed, none resized or moved, 23,215
nets routed again.

Not done
--------

* The start tree is not held against the router, which moves some of its
  nets around the new cells. The word-0 registers' aim makes up for the
  shift on average, not net by net.
* The tree builder's depth for the word-0 gate could not be set, and no
  own tree was tried.
