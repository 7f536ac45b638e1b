Run 21: hold padding found at its causes
========================================

Release 1.2 placed 2,913 hold buffers in each partition and 4,497 at the
top, one placed cell in seven. This run reads the worst paths of each class
of buffer, changes the flow where the padding arises, and judges each
change on the routed layout of both levels with flat timing and the
boundary check. Every trial rebuilt the partition from its stitched
database (about 35 s at 8 threads) or the top from its stitched database
(about 2 minutes at 4 threads), so no setting was swept. The RTL, the
testbench, the budget table, the sign-off modes of both SDC files, the
outline, pins and floorplan are unchanged.

Causes
------

The library plan barred every ``*xp*`` cell and with it the kit's delay
cells, so every pad was a ``BUFx2`` or ``BUFx4`` (about 10 ps at FF). The
delay cells ``HB1xp67`` to ``HB4xp67`` give 14 to 30 ps at FF for 0.058 to
0.102 um2, but 28 to 80 ps at SS, so each ps of hold that they add costs 2
to 2.7 ps of setup. Freed for hold repair alone (trial e1), they halved the
partition's buffers at once (1,504), but the pattern inputs then took two
``HB4xp67`` each and the partition's setup fell from 38.1 to 19.0 ps in
the flow.

The pattern inputs were padded for a miss that the routed wires do not
show. Behind the clock tree the path from ``pat_mask[89]`` missed hold by
52.6 ps at FF, with its register clocked 29 ps after the mean arrival from
which the input delay counts. On the routed wires the same register is
clocked 17 ps after it, and the miss was 30 ps::

  cts    pat_mask[89] -> pat_mask_q[89]  clock 181.0 ps, reference 152.2 ps, slack -52.6 ps (fast)
  final  pat_mask[89] -> pat_mask_q[89]  clock 162.8 ps, reference 146.0 ps, two HB4xp67, slack +30.2 ps (fast)

The shift paths were padded though they did not miss. Behind the clock tree
770 scan links met hold by 0 to 5 ps at FF, with their flops clocked within
3 ps of each other (mean 0.3 ps), and hold repair without
``-hold_missed_only`` padded every one of them to keep something in hand.
Of the shift-path buffers that remained once only misses were padded, every
one of the partition's (127 of 127) lay on a link between flops behind
different clock gates, 60 of them from bank 1's writeback gate to bank 0's,
whose flops are interleaved in placement::

  u_counter.g_bank[1].writeback_count_q[440] (leaf at 144.2 ps) -> u_counter.g_bank[0].writeback_count_q[440]/SI (leaf at 170.3 ps)

On the global routes both trees read slow. The partition's mean insertion
at SS was 265.6 ps there and 242.6 ps once routed. The top's register tree
read 646.4 ps against 582.7 ps once routed and the partitions' branch 375.6
against 336.9 ps, so the partitions seemed 25 ps further ahead than they
are. Hold repair on the global routes then padded 460 partition outputs
into top registers and 634 top register paths that meet hold on the routed
wires by 40 to 60 ps.

The top's ECO kept 7 ps of hold at every end, for the 6.5 ps by which
sign-off reads paths from the ports below the flow. It padded 943 shift
links that needed none of it.

The partitions' clock lead was left up to half a delay buffer's step
(16 ps at SS) from its target, and the pattern slices' room to their 700 ps
budget moved with it by a ps for each ps. Release 1.2 ended 4.8 ps on the
late side. With the delay cells the trial t4 ended 3.7 ps on the early
side, and ``u_part0``'s room fell to 3.1 ps. Where the ECO padded a slice
with a delay cell, its SS delay came on top (``pat_mask[387]`` into
``u_part3``: an ``HB3xp67`` of 64.7 ps at SS left 704.8 ps against 700).

Changes kept
------------

The delay cells routed clean wherever the repair put them: the ECO's
detailed route left no marker at either level in any trial, and sign-off's
routing, deck and layout-against-GDS checks passed on them (run 22).


* Hold repair frees the four delay cells for itself alone and pads only the
  ends that miss its margin, keeping setup slack (40 ps in the partition,
  35 ps at the top, 12 ps in the top's ECO).
* Behind the tree only misses over 10 ps are padded, on the global routes
  only misses over 20 ps; the ECO on the routed wires pads the rest to
  3 ps at both levels.
* The top SDC's layout mode asks 4 ps more hold of the input ports and
  52 ps of the outputs, in place of the ECO's 7 ps at every end. The ECO
  holds the partitions' inputs to their maximum budgets as well as their
  minimum budgets, with 7 ps in hand behind the top's registers and 2 ps on
  sign-off's arrival behind the ports.
* The ECO trims the partitions' clock lead to within 1 ps by giving delay
  buffers slower sizes (0.3 to 10 ps each at SS), and ``block_lead_offset``
  is 13 ps, which clocks the partitions' registers about 1 ps after the
  top's at SS in flat timing.
* The scan flops of each clock are stitched clock gate by clock gate along
  the placement curve, the ungated flops last.
* The partition SDC's layout mode asks 3 ps more hold of the inputs, and
  the top SDC's 12 ps more between ``clk_axi`` and ``clk_core``.
* The slice repeaters are FIRM once placed.

Trials
------

Flow figures of the routed databases (flat timing and the boundary check
where the top was built). Each partition trial adds to the one before it.

.. list-table:: Partition trials
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Setup at SS
     - Kept
   * - release 1.2
     - BUFx2 and BUFx4 pads
     - 2,913
     - +38.1 ps
     -
   * - e1
     - delay cells freed for hold repair
     - 1,504
     - +19.0 ps
     - yes
   * - e2
     - only misses padded behind the tree
     - 1,026
     - +19.9 ps
     - yes
   * - e3
     - hold repair keeps 40 ps of setup
     - 1,170
     - +32.8 ps
     - yes
   * - e4
     - behind the tree, misses over 10 ps only
     - 1,152
     - +41.9 ps
     - yes (sign-off +37.8 ps setup, +1.2 ps hold at FF)
   * - e6
     - on the global routes, misses over 20 ps only
     - 954
     - +41.7 ps
     - yes
   * - c1
     - chains stitched gate by gate
     - 841 (shift paths 131 to 6)
     - +35.1 ps
     - yes

.. list-table:: Top trials, with the partition of e5 (t1 to t3) or e6
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
     - Flat setup
     - Pattern room ``u_part0``
     - Kept
   * - t1
     - delay cells, misses over 10 ps behind the tree, ECO at 7 ps
     - 3,102
     - not run
     - not run
     - yes
   * - t2
     - as t1, 2 ps behind the tree
     - 3,753
     - not run
     - not run
     - no
   * - t3
     - global routes at -20 ps, ECO at 3 ps, ports 4 ps in the SDC's layout mode
     - 2,095
     - not run
     - not run
     - yes
   * - t4
     - partition of e6
     - 1,739
     - +42.8 ps
     - 3.1 ps
     - yes
   * - t4 trim
     - lead trimmed by buffer size
     - 1,755
     - +43.0 ps
     - 3.8 ps
     - yes
   * - C
     - ``block_lead_offset`` 12
     - 1,871
     - +45.7 ps
     - 6.8 ps, ``u_part3`` 704.8 ps FAIL
     - no
   * - D
     - as C, ECO holds the maximum budgets too
     - 2,286
     - +43.6 ps
     - 4.6 ps
     - yes
   * - v1
     - as D, 10 ps setup kept at every stage
     - 1,759
     - +31.6 ps
     - 6.1 ps
     - no, flat setup
   * - v2
     - as C, ``block_lead_offset`` 10
     - 2,095
     - +43.6 ps
     - 4.4 ps
     - no
   * - v3, v4
     - as D, 20 and 25 ps setup kept
     - 1,734
     - +30.4 ps
     - ``u_part2`` 706.2 ps FAIL
     - no
   * - v5, v6
     - as D, 7 and 12 ps setup kept in the ECO alone
     - 1,866, 1,815
     - +43.6 ps
     - 4.6 ps
     - v6
   * - v7, v8
     - as v6, ``block_lead_offset`` 13 and 14
     - 1,772, 1,765
     - +45.2, +44.7 ps
     - 6.2, 5.5 ps; east input minimum 4.9 ps against 5 FAIL
     - no
   * - commit ``9189237``
     - as v7, east inputs held 7 ps above their minimum
     - 1,783
     - +45.8 ps
     - 6.7 ps
     - yes
   * - c1
     - chains stitched gate by gate
     - 1,907 (shift paths 213 to 45)
     - +51.2 ps
     - 7.7 ps
     - yes

The failures of C, v3, v4, v7 and v8 are the boundary check's, on slices
that the ECO padded with a delay cell or on east inputs that the ECO's
3 ps left 0.1 ps under their budget. v1's flat setup fell on a top path
(``u_bin_queue.bin_drops[17]``) whose pads took its slack down to 10 ps.

Trial sign-off and the last changes
-----------------------------------

A trial sign-off of both levels at commit ``aa41c52`` (``signoff run``
with its own ``--out``) passed every check of the partition but the record
(the figures differ from release 1.2's, as they must), with setup +38.6 ps
and hold +0.2 ps at FF on ``rsp_data[96]`` into ``rsp_data_q[96]``, where
the flow read +3.2 ps. At the top it failed hold at FF by 7.9 ps on 64
ends, all from ``clk_axi`` registers of ``u_axi`` to ``clk_core``
registers of ``u_control.g_map``::

  fail hold/func/FF: -0.007874 ns (at least 0), u_axi.req_wdata[18]$_DFF_P_/QN to u_control.g_map[3].map_word[18]$_DFF_P_/D; 64 of 13033 endpoints miss

The flow read that path at +3.6 ps. Sign-off's extraction placed the
capturing register's clock 10.5 ps later than the flow's (404.8 against
395.0 ps at FF), most of it on one long stretch of the tree
(``clkbuf_4_0_0_clk_core`` to ``clkbuf_5_1_0_clk_core``, 41.1 against
35.6 ps). Setting the kit's via resistances on the database before the
flow's extraction (trial x1) left its parasitics unchanged, file for file,
so the difference was not pursued further. The layout modes of the SDC
files now carry it instead: the partition asks 3 ps more hold of its
inputs, the top 12 ps more between its two clocks (trial x2: top hold
+1.7 ps at FF at sign-off).

With these, the next top (trial at commit ``d2701bb`` before the repeater
change) put ``u_part0``'s pattern slice at 708.0 ps. Its channel buffer
had been legalized 9 um away from its pin, among hold buffers in the
channel, and its M7 stretch had grown from 206 to 240 um. The slice
repeaters are now FIRM once placed (trial y1).

.. list-table:: Last trials, both levels
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - p1
     - partition SDC layout mode: inputs 3 ps more hold
     - partition 840 hold buffers; sign-off setup +36.6 ps, hold +2.6 ps
     - yes
   * - x1
     - kit's via resistances on the database before extraction
     - parasitics unchanged
     - no
   * - x2
     - top SDC layout mode: 12 ps more hold between the clocks
     - top sign-off hold +1.7 ps at FF; boundary miss at ``u_part2`` (702.0 ps)
     - yes
   * - y1
     - slice repeaters FIRM
     - top 1,918 hold buffers; sign-off setup +37.4 ps, hold +1.6 ps;
       flat +47.2 / +3.2 ps; pattern room 6.5 ps at ``u_part0``,
       33.7 ps at ``u_part3``; boundary passes
     - yes, released
   * - r1
     - power recovery by the repair on the global routes, with and
       without a 40 ps setup margin
     - taken back by the repair both times (it cost hold slack)
     - no
   * - s2
     - partition chains by placement alone, the top's by gate
     - partition 171 clock buffers and 91.83 mW; top 389 clock buffers,
       hold -6.5 ps at FF at sign-off on ``u_part0/sum_first[38]``, and a
       boundary miss on ``u_part1``'s ``cnt_rdata`` (-36.3 against -35 ps)
     - no
   * - ta
     - as y1, the top's chains by placement alone
     - top 373 clock buffers, as y1
     - no
   * - tc
     - as ta, sink clusters of up to 64 within 60 um in the top's tree
     - the tree had no net 160 ps ahead of the registers to feed the
       macros' branch, and the clock tree stage stopped
     - no
   * - b1, b2
     - as y1 (after release 1.3), the top's tree also built of ``BUFx6f``
       (b1) or of ``BUFx8`` and ``BUFx12f`` (b2), for less clock power,
       with the macros' branch fed from the nearest net beyond its lead
       where none lies in the window
     - 419 and 408 clock buffers against 373; boundary misses (pattern
       slices into ``u_part0`` at 708.1 ps and ``u_part2`` at 701.1 ps;
       ``u_part2``'s responses at -16.2 ps and a scan input of ``u_part3``
       at -10.6 ps against their minimum budgets)
     - no

Power
-----

Power on the workload at TT, by group (``instances.tsv`` of the power
check, summed by the kind of cell), release 1.2 against trial y1:

.. list-table::
   :header-rows: 1

   * - Group
     - ``cmp_part`` 1.2
     - ``cmp_part`` y1
     - ``cmp_top`` 1.2
     - ``cmp_top`` y1
   * - Clock tree and clock gates
     - 1.214 mW
     - 1.283 mW
     - 2.380 mW
     - 2.541 mW
   * - Registers
     - 1.295 mW
     - 1.295 mW
     - 3.276 mW
     - 3.259 mW
   * - Hold buffers
     - 0.085 mW
     - 0.017 mW
     - 0.095 mW
     - 0.024 mW
   * - Other logic
     - 0.558 mW
     - 0.549 mW
     - 0.620 mW
     - 0.622 mW
   * - Memories (partitions excluded at the top)
     - 44.743 mW
     - 44.743 mW
     - 5.639 mW
     - 5.639 mW
   * - Sign-off figure
     - 91.895 mW
     - 91.887 mW
     - 386.592 mW
     - 386.633 mW

The hold buffers' power fell by four fifths at both levels, but the clock
trees came out with more buffers (the partition's 181 against 171, the
top's 373 against 352), which took more than that back at the top. The
clock tree's size follows the placement from one layout to the next (352
to 419 buffers at the top over these trials), and no trial brought it down
on purpose.

What was not done
-----------------

The partitions are still clocked some 10 ps after the top's registers at
FF, which sets most of the 800 buffers on the slices from the top's ports.
No trial changed the branch to the partitions. The flow and sign-off still
extract the top's long clock wires differently, by up to 10 ps at FF, and
the SDC's layout modes carry that as margin. The partition's chains grew
from about 1,950 to 3,300 um each; their shift timing keeps 2.3 ns at SS at
sign-off.
