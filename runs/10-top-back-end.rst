Run 10: top clock trees, routing and flat timing
================================================

The top was taken through clock trees, global and detailed route, ECO,
the final hand-off and the merged GDS on the signed-off partition of run 09
(``make cmp_top-gds``, about 1.5 minutes at 8 threads), then timed flat
across both levels (``make flat-timing``).

.. image:: pictures/10-cmp_top-routed.png

With the committed constraints the first clock tree ended with 6,900 hold
buffers and -1.2 ns of hold at FF. ``scan_en`` carries input delays on both
clocks, and the layout flow's hold multiplier on it was counted on the
launching clock, so clk_core launches into clk_axi flops were held against
the 2 ns edge. The multiplier now counts on the capturing clock. The
partitions' clock pins are reached ahead of the top's registers by the
partition view's own insertion delay (240.6 ps at SS), and after routing
the ECO trims the branches again before it mends hold.

.. list-table:: Top, WNS in ps
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - stitch
     - +19.8
     - 
     - 
     - 
   * - clock tree
     - +36.3
     - +12.6
     - +189.4
     - +5.5
   * - global route
     - +35.5
     - +21.1
     - +187.8
     - +2.6
   * - detailed route
     - +59.3
     - +15.2
     - +206.4
     - -0.7
   * - ECO, final
     - +59.3
     - +23.2
     - +206.4
     - +7.0

Detailed route and the ECO end with 0 markers. Global route ended with two
cell edges one track over the reduced capacity at the corner of ``u_part2``
and ``u_part3``, where the router found free tracks. The top has 28,489
cells: 4,677 hold buffers, 370 clock buffers and 2,304 repeaters on the
crossing and direct slices. The top's clk_core registers see the clock at
544 ps at SS, the partitions' pins at 304 to 306 ps, and the clk_axi
registers 6.7 ps from the clk_core registers (tolerance 30 ps).

``signoff run signoff/cmp_top.toml --only slack,clocks,electrical,parasitics,corners,routing``
passed all six: setup +34 ps at SS on ``pat_expect[283]`` into ``u_part2``,
hold +1.5 ps at FF on ``pat_word[5]`` into ``tag_in``, clock latency 555 ps,
skew 18.8 ps, port skew 8.2 ps, clock slew 32.6 ps.

The first flat run read the constraints ahead of the parasitics, so the
mean clock arrival that the port budgets count from came out 65 ps early at
FF, and the top's input ports showed -36.7 ps of hold. Read in the right
order, flat timing passes in both modes at both corners:

.. list-table:: Flat timing, worst slack in ps
   :header-rows: 1

   * - Run
     - Setup
     - Hold
   * - func, SS
     - +59.3
     - +17.3
   * - func, FF
     - +208.7
     - +3.1
   * - shift, SS
     - +952.6
     - +17.3
   * - shift, FF
     - +974.2
     - +3.1

.. list-table:: Worst boundary slack per instance, func at SS (ps)
   :header-rows: 1

   * - Instance
     - Inputs setup
     - Inputs hold
     - Outputs setup
     - Outputs hold
   * - ``u_part0``
     - 89.3
     - 57.1
     - 336.9
     - 76.4
   * - ``u_part1``
     - 120.6
     - 54.3
     - 480.0
     - 78.8
   * - ``u_part2``
     - 71.7
     - 65.9
     - 623.4
     - 62.4
   * - ``u_part3``
     - 140.6
     - 41.3
     - 624.0
     - 77.2

.. list-table:: Worst boundary slack per instance, func at FF (ps)
   :header-rows: 1

   * - Instance
     - Inputs setup
     - Inputs hold
     - Outputs setup
     - Outputs hold
   * - ``u_part0``
     - 226.0
     - 11.1
     - 613.1
     - 29.8
   * - ``u_part1``
     - 259.0
     - 8.0
     - 694.6
     - 34.4
   * - ``u_part2``
     - 208.7
     - 18.8
     - 772.0
     - 28.1
   * - ``u_part3``
     - 264.4
     - 6.4
     - 773.0
     - 32.9

In shift the boundary hold figures equal those in func. The rebudget from this run has not been made yet. Hold at FF is the tightest
figure everywhere: 3.1 ps flat, against 1.9 ps inside the partition and
1.5 ps at the top alone.
