Run 25: release 1.5 trials, the full flow with spare cells
==========================================================

Release 1.5 builds both levels again by the full flow from the folded
sources (commit ``d02be23`` on), with spare cells designed in. This record
covers the trials that set the spare cells' placement and connections and
the top's settings, each built with ``THREADS=8`` (the top's stages with
their own 4 threads) in the checkout's build or in scratch copies of the
checkout that differ from it only where named, and judged by the flow's
report, ``make flat-timing`` (at SS alone, ``func_slow``), ``make
hold-classes`` and trial sign-offs with ``--out`` folders of their own. The
first ``make signoff`` is run 26, the trials after it are run 27, and the
release is run 28.

The partition
-------------

.. list-table:: Partition trials (flow figures at SS and FF unless named)
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - p1
     - the folded RTL by the full flow, no spares
     - setup +32.9 ps, hold at FF +3.2 ps, 806 hold buffers; the die came
       out 205.362 x 159.840 um, since the core height followed the larger
       netlist
   * - p2
     - spare groups with every input tied, the flops' clock pins too
     - the placement stage's constraint check stopped on 68 unclocked
       register pins (``spare_g00_sdfhx1_0/CLK`` and on)
   * - p3
     - spare flops taken off the clock before the tree and hung afterwards
       on the nearest ungated leaf net whose registers are reached within
       10 ps of the mean
     - most of the counter's leaves are behind clock gates, so eight spare
       flops shared one leaf up to 63 um away: clock pin slew 50.0 ps
       against 40.6, skew 29.6 ps at SS
   * - p4
     - spare flops on the ungated clock root before the tree, balanced by
       the tree builder
     - skew 18.9 ps, slew 40.8 ps; once the dense grid was added the
       macros' early branch led the registers by 76.2 ps, over its 60 +/-
       15 ps, so the branch now gets delay buffers back to within half the
       window
   * - p5
     - p4 with the delay buffers, the reach rule and the ports counted as
       logic
     - 44 groups, logic at most 21.2 um from a group
   * - p6
     - trial sign-off of p5 (``signoff run signoff/cmp_part.toml``)
     - every check passed but ``goals`` (die area 32,825 um2 against
       32,500) and ``record``; the core height is therefore fixed to the
       one of the RTL freeze, 153.36 um, which gives the die of release 1.3
       and 1.4 (205.362 x 157.680 um)
   * - p7
     - p5 on the frozen die
     - 40 groups, 558 spare cells, logic at most 24.0 um from a group;
       setup +33.9 ps, hold at FF +3.2 ps, 853 hold buffers: the partition
       of run 26

The top
-------

Each trial below uses the partition of p7 unless named. Pattern room is
700 ps less the latest pattern bit at each instance's pins, counted from its
own registers' mean clock arrival at SS (flat timing), for ``u_part0`` to
``u_part3``; release 1.5 asks at least 5.0, 46.3, 9.1 and 32.2 ps.

.. list-table:: Top trials
   :header-rows: 1

   * - Trial
     - Spare groups and settings
     - Hold buffers
     - Flow setup at SS
     - Pattern room
   * - t1
     - a 60 um grid everywhere, 3 um from the partitions (the partition of
       p5, 2.16 um taller)
     - 2,541
     - -17.5 ps (a ``clk_axi`` to ``clk_core`` path behind eight hold
       buffers)
     - not timed
   * - t2
     - t1 on the partition of p7
     - the tree stage stopped: no net of the tree led the registers by the
       macro feed's 160 ps within its 30 ps band; the band now widens in
       steps of the window
     - 
     - 
   * - A
     - out of the channels between the partitions (6 um clearance)
     - 1,783
     - +37.4 ps
     - 6.7, 28.7, -5.1 and 24.4 ps
   * - A2
     - A with groups of gates alone for the channel logic (2 um clearance)
     - the tree stage stopped: ``u_part1/clk_core`` led the registers by
       250.9 ps against 235.8 +/- 15
     - 
     - 
   * - C
     - t1 without spare flops
     - 1,897
     - +16.6 ps
     - not timed
   * - E
     - no spares at the top, for reference
     - 1,609
     - 
     - 4.4, 46.8, 13.1 and 51.7 ps
   * - D
     - A with no group within 25 um of the north and south edges
     - 1,744
     - +44.7 ps
     - 7.1, 47.6, 12.7 and 24.8 ps
   * - F
     - D with the partitions clocked 4 ps later (``block_lead_offset`` 17)
     - 1,857
     - +41.7 ps
     - 8.3, 28.3, 13.9 and 25.6 ps
   * - G
     - D with the ECO's hold repair keeping 24 ps of setup slack (12 before)
     - 1,744
     - +44.7 ps
     - 7.1, 47.6, 12.7 and 29.9 ps
   * - H
     - D with 34 ps kept
     - 1,707
     - +44.7 ps
     - 7.1, 47.6, 12.7 and 40.2 ps; hold at FF +3.3 ps flat

In A the groups in the north and south margins stood among the pattern and
response port buffers and the slices' first repeaters, which the tree stage
places; legalizing pushed those aside, and u_part1 and u_part2 lost 19 and
18 ps of room against D. In D u_part3's worst pattern bit passed two
``HB1xp67`` hold cells that the ECO had added while 12 ps of setup slack
remained; G and H keep more. A is the top of run 26 (commit ``afa5022``)
and H that of commit ``2256fb4`` (run 27).
