Run 03: top placement
=====================

The top was synthesized with the partition as a black box, floorplanned
with the partition's abstract and slow view from run 02, placed and
stitched (``make cmp_top-stitch``).

.. image:: pictures/03-cmp_top-placed.png

The first placement (03a) missed by 93 ps with ``scan_en`` free and by
57 ps with it held low. Two causes were found in the paths:

* The domain split added 16 masked 4-bit chain counts per partition in one
  cycle, about 20 levels of full adders::

    u_control.g_map[0].map_word[26] -> u_domain_split.stage_sum[0][1][6]
    10 x FAx1_ASAP7_75t_L ...  arrival 1009.7  required 932.8  slack -76.9

* The scan pins were timed on both clocks, so the partition chains gave
  false 1 ns paths from ``clk_core`` to ``clk_axi`` through the scan pins.

The constraints now time each scan pin on its chain's clock. The RTL now
adds half partitions in the domain split's first stage and partitions in
its second, decides on a log record from a registered fail bit, registers
the tag line's read pointer a cycle ahead, registers the counter read
select with the request and gives the bin queue its own copy of the count
to merge. No latency at the ports changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 03b
     - first stitched top
     - -76.9
     - -187.2
   * - 
     - scan pins on their chain's clock, RTL unchanged
     - -11.0
     - -14.4
   * - 
     - RTL changes above
     - +38.7
     - 0
   * - 03c
     - channels rounded down (run 04), current
     - +4.8
     - 0

The worst paths left are the bin memory's read data back to its write data
(+39 ps before the channel change), ``result_count`` into the accumulator
and the accumulator into ``bin_drops``. The crossing pattern and response
wires exceed the slew limit before repair (worst 595 ps estimated on
``u_part2``'s pattern bits over 247 um), which repair in the channels has to
meet after the clock tree. The clock tree, hold and routing were not run.
