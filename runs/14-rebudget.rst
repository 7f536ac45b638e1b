Run 14: second port budgets
===========================

The second budgets (Port budgets, section Second budgets) were
derived once from the flat timing of run 13 and built at commit
``53969b6``: the partition from synthesis with its new constraints, its
views, the top on them, and flat timing of both levels. The figures here
are the flow's own and those of ``make flat-timing``. The sign-off runs of
this layout are run 15.

A first draft took 10 ps off the earliest measured arrivals. Its pattern
minimum of -25 ps padded each pattern input of the partition with up to
eight buffers (175 ps at SS), and the top then missed setup into
``u_part2`` by 0.5 ps in the flow::

  -0.47 | Startpoint: pat_mask[324] (input port clocked by clk_core) | Endpoint: u_part2

The budgets of the table take 5 ps off instead (pattern -20 ps, response
-10 ps). In the same build the repair after global routing was found
padding 1,283 ends of the partition for eight that missed, and now pads
only ends that miss (run 13).

.. list-table:: What the rebudget gained or cost
   :header-rows: 1

   * - Figure
     - First budgets (``9f640a5``)
     - Second budgets (``53969b6``)
   * - Partition setup at SS, flow
     - +75.0 ps
     - +38.1 ps
   * - Partition hold at FF, flow
     - +3.1 ps
     - +3.1 ps
   * - Partition hold buffers
     - 2,372
     - 2,913
   * - Top setup at SS, flow
     - +55.9 ps
     - +16.1 ps
   * - Top hold buffers
     - 4,560
     - 3,908
   * - Hold buffers of the whole design
     - 14,048
     - 15,560
   * - Flat setup at SS, ``func``
     - +67.0 ps
     - +24.6 ps
   * - Flat hold at FF, ``func`` and ``shift``
     - +0.4 ps
     - +3.1 ps

The top's hold buffers on the slices into the partitions fell from 835 to
176, since each partition now pads its own inputs, and those on the
partitions' outputs from 1,980 to 1,514, since each now holds its outputs
35 ps. The partition paid for both in each of its four copies, so the
design as a whole has 1,512 hold buffers more.

.. list-table:: Boundary of each instance after the rebudget (ps, counted as in run 13)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - East in latest / earliest
     - East out max / min needed
     - Worst setup / hold slack
   * - ``u_part0``
     - 707.2 / 27.4
     - 467.4 / -10.5
     - 215.4 / 15.3
     - 197.2 / -26.3
     - 24.6 / 16.1
   * - ``u_part1``
     - 616.5 / -10.7
     - 565.9 / 31.9
     - 221.8 / 18.2
     - 213.6 / -21.6
     - 108.8 / 17.9
   * - ``u_part2``
     - 706.8 / 36.5
     - 498.9 / -1.8
     - 196.6 / 7.7
     - 209.5 / -11.0
     - 25.2 / 18.0
   * - ``u_part3``
     - 622.1 / -10.4
     - 583.6 / 23.4
     - 189.5 / 9.8
     - 220.0 / -17.2
     - 100.0 / 19.4

Flat timing closes at SS and FF in both modes with the one partition
netlist and constraint set. Two figures of the rebuilt top lie just outside
the second budgets: the pattern slice reaches ``u_part0`` and ``u_part2``
7.2 and 6.8 ps after its 700 ps, and the response slice reaches
``u_part0`` 0.5 ps before its -10 ps minimum. Their flat slacks are
+24.6 ps, +25.2 ps and +16.1 ps, because the partition keeps margin
inside its share. The pattern budget had no room left: the first layout
already used 699.4 ps of it, and the top's slices to the far row cannot be
shortened without repeaters over the near row's partitions. This is
listed as open in the README rather than met by a second rebudget.
