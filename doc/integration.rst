Brackley-CMP integration notes
==============================

Brackley-CMP is the transition-delay scan capture checker of the ATE test
processor. It is delivered as one hard block, ``cmp_top``, built in ASAP7
for a 1.0 GHz core clock, and signed off on the same layout for a 900 ps
speed grade (``clk_core`` 0.9 ns, ``clk_axi`` 1.8 ns). The block holds four instances (``u_part0`` to
``u_part3``) of one hardened compare partition ``cmp_part``, the bin table
and the event log. Partition ``k`` serves chains ``16k`` to ``16k+15`` and
takes bits ``128k+127:128k`` of ``pat_expect``, ``pat_mask`` and
``rsp_data``. The behaviour at the ports is given in the interface document
(Brackley-CMP interface).

Figures measured on a layout name the run record that they come from, as
"run NN". The runs cited are listed at the end. Release 1.8, like
releases 1.7 and 1.7.1, builds both levels by the full flow from the
sources, with spare cells, on release 1.6's floorplans and pins, closed at
900 ps against that grade's second port budgets, and signs the one layout
off at both grades (runs 36, 40 and 43); at releases 1.8 and 1.8.1 all
four sign-off configurations pass (runs 43 and 46).

The block
---------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Instances
     - Die (um)
     - Signal routing
     - Supply pins
   * - ``cmp_top``
     - the block
     - 499.824 x 416.880
     - M2 to M7
     - M9
   * - ``cmp_part``
     - ``u_part0`` to ``u_part3``
     - 205.362 x 157.680
     - M2 to M6
     - M6

The outlines are those frozen with the RTL (Brackley-CMP plan, section RTL
freeze). The router leaves M1 to the cells' own pins, because its wires
there broke the V0 rule of the deck (run 06). The clock trees of both
levels are wired on M5 and M6.

The partitions stand in two columns of two rows, all in R0: ``u_part0``
south-west, ``u_part1`` north-west, ``u_part2`` south-east and ``u_part3``
north-east. The channels are 10.6 um between the columns and 11.9 um
between the rows (run 04). The west column stands 50.1 um above the south
edge, clear of the PLL keep-out, and the east column one channel below the
north margin, with the top's corridor below it (run 19). A strip along the east edge holds the bin table
(``fakeram7_2048x39``) and, above it, the event log (``fakeram_256x64``),
both in R0 with the top's logic beside them.

Pins
~~~~

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Layer
     - Clock
   * - ``clk_core``, ``clk_axi``
     - in
     - south, just east of the keep-out
     - M5
     - 
   * - ``pat_expect[511:0]``, ``pat_mask[511:0]``
     - in
     - north, over the partition that uses the bit
     - M5 for ``u_part1`` and ``u_part3``, M7 for ``u_part0`` and
       ``u_part2``
     - ``clk_core``
   * - ``pat_valid``, ``pat_pattern[8:0]``, ``pat_word[6:0]``
     - in
     - north, east of the east column's pattern pins
     - M5
     - ``clk_core``
   * - ``rsp_data[511:0]``
     - in
     - south, under the partition that uses the bit
     - M5 for ``u_part0`` and ``u_part2``, M7 for ``u_part1`` and
       ``u_part3``
     - ``clk_core``
   * - ``rsp_valid``
     - in
     - south, in the channel between the columns
     - M5
     - ``clk_core``
   * - ``axi_*`` (AXI4-Lite slave, 17-bit address, 32-bit data)
     - in, out
     - east
     - M4
     - ``clk_axi``
   * - ``fail_flag``
     - out
     - east
     - M4
     - ``clk_core``
   * - ``rst_core_n``, ``rst_axi_n``
     - in
     - east
     - M4
     - asynchronous
   * - ``scan_en``
     - in
     - east
     - M4
     - both
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - in, out
     - east
     - M4
     - chain's own clock
   * - ``VDD``, ``VSS``
     - 
     - over the core
     - M9
     - 

Each pattern and response pin stands at the partition pin that it feeds, or
just beside it for a bit on M7. The row nearer the pin's edge is reached
straight on M5. The bits of the far row are on M7, cross the near row
beside its pins and reach the far row by one jog in the channel. The
pattern tag pins stand 0.576 um apart. ``clk_core`` is placed 1.0 um east
of the keep-out's edge on an M5 track, and ``clk_axi`` 1.152 um east of it.
The east-edge pins lie above the bin table and the event log, at least
0.192 um apart.

PLL keep-out
~~~~~~~~~~~~

The south-west 45 x 45 um of the die is kept for the PLL (40 um and a 5 um
halo). It has no placement rows, a placement blockage and an M7
obstruction, and no signal pin stands in it. The routed top has no cell,
pin or M7 wire in the square (runs 04 and 10). The layers below M7 are not
blocked there, and the supply straps of M8 and M9 may pass over it.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The top routes its own signals on every layer up to M7 and carries its
supply mesh on M8 and M9 across the core. No layer over the block is kept
free for chip-level signals. Inside the block, the partition's abstract
closes every layer that the partition uses (M1 to M6) over its whole area
except at the pins, and the top routes over the partitions on M7 alone.

Power
-----

The block has one voltage domain with the supply nets ``VDD`` and ``VSS``.
The chip feeds each rail through bumps every 50 um in both directions on
the M9 straps of that rail, the two rails staggered by half a pitch. The
top's supply pins are the bumps' footprints, 1.6 x 16 um of strap under
each 16 um pad, 80 for ``VDD`` with the first row at y = 20.94 um and 80 for
``VSS`` with the first row at y = 45.94 um. The M9 straps run between them
and may take other bumps of their rail at the same pitch.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - ``cmp_top``
     - M9
     - 1.6
     - 50
     - vertical straps, ``VDD`` and ``VSS`` 25 apart, the supply pins
       under the bumps
   * - ``cmp_top``
     - M8
     - 1.6
     - 12.5
     - mesh, horizontal
   * - ``cmp_top``
     - M7
     - 0.544
     - 5.4
     - vertical straps outside the bus columns, 2.0 um clear of them
   * - ``cmp_top``
     - M7
     - 0.288
     - 2.304
     - vertical straps inside the bus columns, between the crossing
       slices' tracks, ``VDD`` and ``VSS`` 1.152 apart
   * - ``cmp_top``
     - M6
     - 0.288
     - 10.8
     - straps
   * - ``cmp_top``
     - M5
     - 0.12
     - 5.4
     - straps, every 2.7 over the bin table and the event log
   * - ``cmp_part``
     - M6
     - 0.576
     - 10.8
     - supply pins, joined to the top's M7 straps, each written in the
       abstract in pieces that end on response-pin tracks
   * - ``cmp_part``
     - M5
     - 0.216
     - 5.4
     - straps
   * - both
     - M1, M2
     - 0.018
     - row
     - rails

Over the partitions the crossing slices' M7 tracks lie every 0.576 um on
one phase. The narrow straps stand between them, so that every partition's
M6 pins are joined from M7 across its whole width. M6 and M8 are never
joined directly, because that via stack would bar M7 across every track.
The M6 to M7 and M8 to M9 connections use a wider cut pitch than the kit's
default (0.078 and 0.114 um), which the rule deck needs.

The partition's abstract writes each M6 supply strap as abutting pieces,
one for each via from the partition's M5 straps below, because the top's
drop analysis feeds a block's current in at the middle of each pin shape.
Each piece ends on the track of a response pin. A chip that places the
partition itself must keep its M7 straps off those tracks, or the vias
onto the partition are cut in two at the end of a piece, and the top's
grid script stops on such a strap.

The static drop limit of 3% is shared as 2% at the top and 1% inside a
partition.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - ``cmp_part``
     - 1%
     - 0.51% (3.6 mV), ideal supplies at its M6 pins
     - 09
   * - ``cmp_part``, released layout
     - 1%
     - 0.45% on ``VDD`` and 0.51% on ``VSS``
     - 22
   * - ``cmp_top``, the partitions' current included, fed at the bumps'
       footprints
     - 2%
     - 1.37% on ``VDD`` and 1.54% on ``VSS``
     - 22

The two shares add up to 2.05% on ``VSS``, against the block's 3%. The
worst ``VDD`` node lies at the root buffer of the ``clk_core`` tree near
the clock pins, and the worst ``VSS`` node is the event log's memory.
The top's figure rests on the partition's abstract in pieces: with each
strap written whole, the analysis fed its current in at the middle and
read 2.62% and 2.95% on the same metal (runs 16 and 17).

.. list-table:: Power
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``cmp_part``, workload
     - 91.9 mW, 88.8 mW of it in the macros
     - 09
   * - ``cmp_top``, workload, four partitions included
     - 386.9 mW
     - 11
   * - ``cmp_top``, workload, four partitions included, release 1.2
     - 386.59 mW
     - 20
   * - ``cmp_part``, workload, released layout
     - 91.89 mW, 88.74 mW of it in the macros
     - 22
   * - ``cmp_top``, workload, four partitions included, released layout
     - 386.63 mW, of which 2.54 mW in the top's clock tree
     - 22
   * - Supply current
     - not yet measured
     - 

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk_core``
     - 1.0 ns (1.0 GHz)
     - 5.0 ns
     - the top's core logic and all four partitions
   * - ``clk_axi``
     - 2.0 ns
     - 5.0 ns
     - the AXI4-Lite slave and the reset synchronizers

Both clocks come from the test processor's clock generator beside the PLL.
``clk_axi`` is synchronous to ``clk_core`` and every rising edge of
``clk_axi`` must coincide with a rising edge of ``clk_core``. The clocks
are timed together with no clock groups, and every path between them is
timed. The uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on
cells and wires. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF.

The top's tree reaches each partition's clock pin early by the
partition's own insertion delay, so that the registers of both levels are
clocked together. The port budgets below count from the mean clock arrival
at the top's registers, not from the clock pins. The chip must therefore
take the block's insertion delay into its own timing.

.. list-table:: Clock tree
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Top, latency to the ``clk_core`` registers at SS
     - 544 ps (555 ps at sign-off)
     - 10
   * - Top, skew and clock slew
     - 18.8 ps, 32.6 ps
     - 10
   * - ``clk_axi`` registers against the ``clk_core`` registers
     - 6.7 ps (window 30 ps)
     - 10
   * - Clock arrival at the partitions' clock pins at SS
     - 304 to 306 ps
     - 10
   * - Partition insertion delay at SS
     - 239 ps (240.6 ps in its timing view)
     - 09, 10
   * - Partition skew, clock pin slew at TT
     - 14.8 ps, 28.9 ps
     - 09

These are the figures of runs 09 and 10, and both levels were rebuilt
since. In the released layout (run 22) the top's latency at SS is 595.2 ps
and its skew 16.3 ps. The partitions' clock pins lead the top's registers
by the view's longest insertion less 13 ps (``block_lead_offset``; 16 ps
from release 1.5 on, run 29), which
the ECO trims to within 1 ps on the routed wires by the size of the delay
buffers ahead of the branch or the registers' tree. The partition's mean
register insertion is about 16 ps shorter than the longest, so in flat
timing the partitions' registers are clocked within 3 ps of the top's at
SS and 9 to 11 ps after them at FF (run 22). Release 1.4's partition moves
them to within 5.2 ps at SS and 10.1 to 11.4 ps after the top's at FF
(run 24). Release 1.5 builds the top again with the lead 16 ps short of
the view's insertion: its latency at SS is 587.8 ps and its skew 20.9 ps
(sign-off), and the partitions' registers are clocked within 2.0 ps of the
top's at SS and 8.0 to 8.7 ps after them at FF (run 30).

Release 1.7 gives each partition its own lead (``block_lead_offsets``):
the far row, ``u_part0`` and ``u_part2``, is clocked some 60 ps later than
the near row, which keeps the lead of release 1.5, so that the far row's
pattern slices, which cross the near row, have room at 900 ps. Each
partition's lead is balanced at the tree by delay buffers of its own
beside its clock pin, and again on the routed wires by their sizes. The
pattern tag's 17 registers stand on an early branch of the top's tree,
about 37 ps ahead of the registers at SS, and the partition's slice
registers on early branches of the partition's tree, 30 to 41 ps ahead, all
within the 5% of the period that sign-off allows a port register. In flat
timing at 900 ps the near row's registers are clocked within 4 ps of the
top's at SS and the far row's some 55 to 60 ps after them (run 36).

Release 1.7.1 clocks every partition 16 ps earlier against the top's
registers than release 1.7 (``block_lead_offset`` 0, ``u_part0`` 64 and
``u_part2`` 60), since in run 39's layouts the partitions had come 12 to
15 ps later at FF, which moved flat timing's reference, the mean over all
registers, away from the top's registers. In flat timing of release
1.7.1 the near row's registers are clocked 15 to 16 ps before the top's
at SS and 9 to 10 ps after them at FF, the far row's 44 to 49 ps and 47
to 48 ps after them (run 40).

Release 1.8 keeps the leads at SS as they were set in release 1.7.1 and
builds the chain ahead of the top's register tree, and ``clk_axi``'s chain,
of SLVT ``BUFx24`` stages 50 um apart, so that the top's registers keep the
same relation to the partitions at FF as at SS (plan, section The clock
across corners). An integrator who places the partitions in a tree of
their own must reproduce the clock arrival at the clock pins against the
top's registers at both corners, not at SS alone:

.. list-table:: Release 1.8's clock arrival (run 43, the flow's final report on sign-off's extraction)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean arrival at the top's ``clk_core`` registers
     - 622.9 ps (skew 49.9 ps)
     - 431.9 ps (skew 32.5 ps)
   * - ``u_part0`` and ``u_part2`` clock pins, lead on that mean
     - 412.9 and 411.2 ps; 210.1 and 211.8 ps
     - 274.5 and 274.8 ps; 157.4 and 157.1 ps
   * - ``u_part1`` and ``u_part3`` clock pins, lead on that mean
     - 350.1 and 349.8 ps; 272.8 and 273.1 ps
     - 235.2 and 236.4 ps; 196.7 and 195.5 ps
   * - The partition's insertion in its view (longest path, mean over
       its registers)
     - 271.6 to 278.2 ps; 251.6 ps
     - 184.8 to 189.1 ps; 169.3 ps
   * - ``clk_axi`` registers' mean
     - 628.1 ps
     - 437.5 ps

In flat timing of release 1.8 the near row's registers are clocked 8 to 9
ps before the top's registers that they exchange data with at SS and 19 to
26 ps before them at FF, the far row's 42 to 53 ps after them at SS and 11
to 13 ps after them at FF; ``clk_axi``'s registers 6 to 7 ps after their
``clk_core`` partners at both corners (run 43, ``build/flat_timing/
func_*_clocks.txt``). A tree that keeps the SS leads but not the FF ones
moves flat timing's reference and the partitions' boundary hold by up to
the difference.

``rst_core_n`` and ``rst_axi_n`` are active low. They may be asserted and
released asynchronously to either clock, because each is asserted
asynchronously at the pin and passes a two-stage synchronizer on
``clk_axi`` before it reaches a register. The core reset is then copied
into ``clk_core``. Every register has a synchronous reset. A reset takes
effect at the third or fourth edge of the synchronizing clock after the pin
falls. The reset pins have no input budget.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reaches the last register
     - Resets
   * - ``rst_core_n``
     - 8 ``clk_axi`` cycles (16 ns at the 1,000 ps grade, 14.4 ns at
       900 ps)
     - 13 ns after the pin at the latest
     - the checker, its configuration and ``fail_flag``
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles (16 ns at the 1,000 ps grade, 14.4 ns at
       900 ps)
     - 8 ns after the pin at the latest
     - the AXI4-Lite slave alone

A core reset shorter than the minimum may be missed or may leave some
registers unreset. No AXI transfer is accepted until both resets have
ended, and the master may hold VALID from the first cycle after them. The
memories are not cleared by either reset.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - low
     - ``clk_core`` 1.0 ns, ``clk_axi`` 2.0 ns
   * - ``shift``
     - high
     - every clock at 5.0 ns

``scan_en`` must change only between shift and capture, and it reaches
every scan flop and clock gate of both levels. Full scan uses the kit's
mux-D scan flops, and the clock gates take ``scan_en`` on their test
enable. No chain mixes clocks, so no lockup latch is needed, and no chain
ends on a synchronizer's first stage.

The block has 23 chains on ``scan_in[22:0]`` and ``scan_out[22:0]``. The
partitions' 16 chains pass through the top without any flop of the top.
Chain ``c`` below 16 is chain ``c mod 4`` of partition ``c / 4``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Pins
     - Clock
     - Flops each
   * - 0 to 15, four in each partition
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk_core``
     - 1,213 or 1,214
   * - 16 to 21, the top's own
     - ``scan_in[21:16]``, ``scan_out[21:16]``
     - ``clk_core``
     - 908 or 909
   * - 22, the top's own
     - ``scan_in[22]``, ``scan_out[22]``
     - ``clk_axi``
     - 92

The floorplan check holds the top's longest chain to the partition's
longest plus 10%. Shift is simulated on all 23 chains, and scan capture is
not simulated.

Port budgets
------------

The top's budgets are the external delays of the specification, counted
from the mean clock arrival at the top's registers. Every input is driven
by a ``BUFx2_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table:: Top-level port budgets (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` maximum
     - ``func`` minimum
     - ``shift`` maximum
     - ``shift`` minimum
   * - ``pat_*`` in
     - ``clk_core``
     - 550
     - 0
     - 550
     - 0
   * - ``rsp_*`` in
     - ``clk_core``
     - 350
     - 0
     - 350
     - 0
   * - ``fail_flag`` out
     - ``clk_core``
     - 500
     - 0
     - 500
     - 0
   * - ``axi_*`` in and out
     - ``clk_axi``
     - 900
     - 0
     - 900
     - 0
   * - ``scan_en`` in
     - both
     - 0
     - 0
     - 2,000
     - 0
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - ``clk_core``
     - 100
     - 0
     - 2,000
     - 0
   * - ``scan_in[22]``, ``scan_out[22]``
     - ``clk_axi``
     - 100
     - 0
     - 2,000
     - 0

In ``func`` the scan data pins carry no test data. They get 100 ps because
sign-off reads a zero delay as no budget. ``scan_en`` is held in both modes
and has 0 ps outside ``shift``, which gives the whole cycle to its buffer
tree.

The layout flow asks every output of the top for 52 ps more hold than
sign-off does (a minimum of -52 ps). Flat timing counts an output from the
register nearest the mean clock arrival, which lies inside a partition,
is clocked about 10 ps after the top's registers at FF and shares no clock
path with them, so the offset and the derates take some 46 ps more from
hold there, and the rest is margin. It asks the inputs with a minimum of
0 for 4 ps more hold (-4 ps), and 12 ps more hold between ``clk_axi`` and
``clk_core`` (20 ps of uncertainty), because sign-off's extraction reads
the top's far clock pins up to 10 ps later at FF than the flow's (run 21).
The layout flow also gives the scan outputs all but 600 ps of the cycle
(400 ps at 1,000 ps, 300 ps at 900 ps), for the partitions' shift budget
(Partition budgets in the flow, below). The sign-off budgets
of the outputs and inputs are those of the table.

Partition contract
~~~~~~~~~~~~~~~~~~

Every instance must meet the same port budgets, because one netlist and
one abstract serve all four. Every partition input is registered next to
its pin and every output comes from a register. The budget is the share of
the path outside the partition, counted from the mean clock arrival at the
partition's registers. The top must reach each partition's ``clk_core`` pin
early by the partition's insertion delay and keep that alignment within
15 ps, which the minimum budgets allow for.

The budgets below are the second budgets, derived once from the flat
timing of run 13 (Port budgets, section Second budgets). The partition was
first signed off against the first budgets (run 09), which the same
document gives in its section First budgets.

.. list-table:: Partition port budgets (ps)
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - ``func`` maximum
     - ``func`` minimum
     - ``shift`` maximum
     - ``shift`` minimum
   * - Pattern slice
     - ``pat_expect``, ``pat_mask``
     - in
     - 700
     - -20
     - 700
     - -20
   * - Response slice
     - ``rsp_valid``, ``rsp_data``
     - in
     - 650
     - -10
     - 650
     - -10
   * - East inputs
     - ``rst_n``, ``cmp_valid``, ``cmp_armed``, ``cmp_word``,
       ``cfg_round_trip``, ``cnt_req``, ``cnt_addr``, ``cnt_clear``
     - in
     - 300
     - 5
     - 300
     - 5
   * - East outputs
     - ``sum_valid``, ``sum_count``, ``sum_first``, ``sum_error``,
       ``sum_overrun``, ``cnt_rdata``, ``cnt_rvalid``, ``cnt_busy``
     - out
     - 300
     - -35
     - 300
     - -35
   * - Scan enable
     - ``scan_en``
     - in
     - 0
     - 0
     - 2,500
     - 0
   * - Scan inputs
     - ``scan_in[3:0]``
     - in
     - 600
     - -10
     - 2,500
     - -10
   * - Scan outputs
     - ``scan_out[3:0]``
     - out
     - 650
     - -20
     - 2,500
     - -20

The partition's clock is ``clk_core`` alone, at 1.0 ns in ``func`` and
5.0 ns in ``shift``, with the same uncertainty and derates as the top.

.. list-table:: Measured slack (ps)
   :header-rows: 1

   * - Figure
     - Setup
     - Hold
     - Run
   * - ``cmp_part`` sign-off, first budgets
     - +75.3
     - +1.9
     - 09
   * - ``cmp_top`` sign-off, with the partition of run 09
     - +22.1
     - +6.3
     - 13
   * - Flat timing of both levels, first budgets
     - +67.0
     - +0.4
     - 13
   * - Flat timing of both levels, second budgets
     - +24.6
     - +3.1
     - 14
   * - Worst partition boundary in flat timing, second budgets
     - +24.6 (``u_part0``)
     - +16.1 (``u_part0``)
     - 14
   * - ``cmp_part`` sign-off, release 1.1
     - +33.6
     - +2.0
     - 18
   * - ``cmp_top`` sign-off, release 1.1
     - +2.4
     - +5.5
     - 18
   * - Flat timing of both levels, release 1.1
     - +1.0
     - +3.1
     - 18
   * - ``cmp_part`` sign-off, release 1.2
     - +33.6
     - +2.0
     - 20
   * - ``cmp_top`` sign-off, release 1.2
     - +27.9
     - +5.9
     - 20
   * - Flat timing of both levels, release 1.2
     - +44.3
     - +3.1
     - 20
   * - ``cmp_part`` sign-off, released layout
     - +36.6
     - +2.6
     - 22
   * - ``cmp_top`` sign-off, released layout
     - +37.4
     - +1.6
     - 22
   * - Flat timing of both levels, released layout
     - +47.2
     - +3.2
     - 22

Each figure is the worst over the modes and corners. In the released
layout every pin of the four instances lies inside the second budgets,
counted from each instance's own registers, and ``make flat-timing``
fails on any that does not (Port budgets, section After the rebudget).
The closest are the pattern slices, 6.5 ps inside their 700 ps at
``u_part0`` and 10.5 ps at ``u_part2`` (run 22). Release 1.1 had nine figures
outside, among them the pattern slice into ``u_part2`` at 740.4 ps and the
response slice into ``u_part0`` at -14.5 ps (run 19).

Partition budgets in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At most of its inputs the partition's timing view allows an earlier or
later arrival than its budgets do, because the partition pads its own
inputs. A top that is
repaired against the view alone leans on that padding. The top's layout
flow therefore reads the budget table and the partition's mean register
insertion, which the views step writes beside each timing view in the
partition's build folder (``views/cmp_part_<corner>.insertion``, not part
of the hand-off: 229.4 ps at SS, 177.3 ps at TT, 148.3 ps at FF in run 22,
236.3, 182.3 and 152.4 ps for release 1.4's partition in run 24, which
the top, built once in release 1.3, does not read, and 230.4, 177.5 and
148.0 ps in run 30).
Every partition input gets a maximum delay at SS before
the setup repairs of the clock tree and global route stages, and both a
maximum delay at SS and a minimum delay at FF before the hold repair of the
ECO on the routed wires, which keeps 34 ps of setup slack (12 ps before
release 1.5), so that its
delay cells leave the pattern slices their room. Each moves the pin's
check to the latest or earliest arrival that its budget allows, counted
from the mean clock arrival at the partition's registers. Behind one of the
top's registers the minimum target is 7 ps above the budget, since flat
timing reads such paths up to 3 ps below the flow. Behind a top input port
it is 2 ps above the budget on sign-off's arrival, because flat timing
counts the port delays from the mean over all registers, which at FF lies
some 15 ps after the top's own registers. ``scan_en`` keeps its multicycle
path. The budgets are checked at every instance in flat timing (Port
budgets, section After the rebudget).

The flow runs at 900 ps and reads that grade's table
(``signoff/cmp_part_g900.budget.toml``), whose maximums are tighter than
the 1,000 ps grade's by less than the 100 ps of the period, so that a
layout that meets it meets both. Each maximum is held 20 ps tighter in the
flow than the table (``partition_max_margin``), since flat timing counts
the top's inputs from the mean arrival over all registers, which the later
clocked far row puts some 20 ps after the top's own; the ECO's hold repair
reads the table in full.

The slice repeaters (a port buffer on every slice bit and a channel buffer
beside the partition pin of every bit that crosses the other row) are FIRM
once placed, so that legalizing cannot move a channel buffer off its pin
and lengthen its M7 stretch (run 21).

Hold buffers
~~~~~~~~~~~~

Each partition of the released layout holds 885 hold buffers (77.4 um2)
and the top 1,901 of its own (138.8 um2), against 886 and 1,918 in release
1.4 and 2,913 and 4,497 in release 1.2 (run 30 against runs 24 and 20). ``make hold-classes`` counts the
buffers of both levels by the kind of path that each one delays, with
their cell area, and writes each level's table to
``reports/hold_classes.txt`` in its build folder. It fails when a buffer
falls into no class, or at the partition into two, and when the classes do
not add up to the database's count. ``make hold-classes-faults`` plants
such buffers in copies of both databases, and each must make it fail.

Hold repair pads with the kit's delay cells (``HB1xp67_ASAP7_75t_L`` to
``HB4xp67_ASAP7_75t_L``, 14 to 30 ps at FF each), which the library plan
bars from every other step, and with buffers, and it pads only the ends
that miss its margin. The repair behind the clock tree pads misses over
10 ps and the one on the global routes misses over 20 ps, because both
estimates read the clock trees slower than the routed wires do. The ECO on
the routed database pads the rest up to 3 ps at both levels (Partition
budgets in the flow, above, for the partitions' inputs). A delay cell
costs two to three times its FF delay at SS, so each repair keeps setup
slack where it pads (40 ps in the partition, 35 ps at the top, 34 ps in
the top's ECO; 12 ps there before release 1.5). The scan flops are stitched clock gate by clock gate, which
leaves few links between branches of the tree (run 21).

.. list-table:: Hold buffers of the partition
   :header-rows: 1

   * - Class
     - Run 20
     - Run 22
     - Run 30
     - Run 30 area
   * - Pattern slice input (``pat_expect``, ``pat_mask``)
     - 1,513
     - 512
     - 512
     - 47.59 um2
   * - Response slice input (``rsp_valid``, ``rsp_data``)
     - 583
     - 256
     - 257
     - 21.88 um2
   * - East input (``rst_n``, ``cmp_*``, ``cfg_round_trip``, ``cnt_*``)
     - 83
     - 25
     - 20
     - 1.94 um2
   * - Scan enable (``scan_en``)
     - 3
     - 1
     - 0
     - 0
   * - Output (``sum_*``, ``cnt_*``)
     - 35
     - 40
     - 92
     - 5.57 um2
   * - Shift path (``scan_in`` or a flop to the scan input of the next)
     - 696
     - 6
     - 4
     - 0.41 um2
   * - Register to register
     - 0
     - 0
     - 0
     - 0
   * - Memory input (``fakeram7_64x256``, ``fakeregfile_128x64``)
     - 0
     - 0
     - 0
     - 0
   * - All
     - 2,913 (231.9 um2)
     - 840 (72.7 um2)
     - 885
     - 77.39 um2

Release 1.4's partition held 886 hold buffers (76.5 um2, run 24), 46 more
than release 1.3, most of them at its outputs and on scan links. Release
1.5's holds 885: the slices keep their 769, and 92 pad its outputs, against
40 in release 1.3; the paths behind those 92 were not read.

Nine in ten of the partition's buffers (768) pad its two input slices,
whose minimum input delays are -20 ps at the north pins and -10 ps at the
south pins, two delay cells or buffers a pin. No buffer lies between two of
its registers or ahead of a memory pin. Each buffer's cone is followed to
the ports, registers and memory pins at its ends, through the inverters
behind the QN flops and the reset's AND gates at the inputs. A cone that
starts at an input port and at the reset register is counted with the
port, whose path is the one near the hold limit.

.. list-table:: Hold buffers of the top
   :header-rows: 1

   * - Class
     - Run 20
     - Run 22
     - Run 30
     - Run 30 area
   * - Top input port to a partition input (the slices)
     - 1,419
     - 800
     - 574
     - 37.34 um2
   * - Partition output to a top register
     - 933
     - 484
     - 411
     - 34.92 um2
   * - Shift path (scan input of a flop)
     - 855
     - 28
     - 198
     - 11.96 um2
   * - Top input port to a top register
     - 583
     - 134
     - 319
     - 21.68 um2
   * - Top register to top register
     - 526
     - 385
     - 335
     - 28.26 um2
   * - Top register to a partition input
     - 114
     - 33
     - 22
     - 1.31 um2
   * - Output ports
     - 62
     - 52
     - 40
     - 3.18 um2
   * - Clock domain crossing
     - 5
     - 2
     - 2
     - 0.19 um2
   * - All
     - 4,497 (376.2 um2)
     - 1,918 (144.9 um2)
     - 1,901
     - 138.83 um2

The top's classes are made from the driver ahead of each buffer through
buffers and delay cells, and the loads behind it through hold buffers. A
buffer whose loads fall into two classes is counted in a joined class.
Most of the top's buffers still pad the slices from its input ports into
the partitions, because the partitions are clocked some 8 to 11 ps after
the top's registers at FF (Clocks and resets, above). In release 1.5 the
ECO also pads the stage registers behind the partitions' outputs to 13 ps
more than elsewhere (21 ps of hold uncertainty at their clock pins), since
sign-off reads their hold up to 8 ps below the flow (runs 28 and 29).

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff``,
one folder for each level, one for the reports and one with the RTL of
both levels that the views were built from. The released views are those
written by run 46 (release 1.8.1), which built release 1.8's sources again
with every sign-off figure of run 43 (release 1.8). Release 1.7.1's views
are those of run 40, and release 1.7's those of run 38, whose layout is
run 36's. One layout
serves both speed grades, so the GDS, abstract, netlists and parasitics
are the same for both; the partition's timing views and the budget tables
are written for each grade.

.. list-table:: Which files serve which grade
   :header-rows: 1

   * - Use
     - 1,000 ps grade
     - 900 ps grade
   * - Partition timing views
     - ``cmp_part_{slow,typical,fast}.lib``
     - ``cmp_part_g900_{slow,typical,fast}.lib``
   * - Constraints of both levels
     - ``cmp_part.sdc``, ``cmp_top.sdc`` with ``GRADE`` unset or 1000
     - the same files with ``GRADE`` 900
   * - Partition port budgets
     - ``reports/cmp_part.budget.toml``
     - ``reports/cmp_part_g900.budget.toml``
   * - Flat timing reports
     - ``reports/flat_timing/``
     - ``reports/flat_timing_g900/``
   * - Sign-off configurations
     - ``signoff/cmp_part.toml``, ``signoff/cmp_top.toml``
     - ``signoff/cmp_part_g900.toml``, ``signoff/cmp_top_g900.toml``

A chip that runs the block at 900 ps must time the partition with the
``_g900`` views and both constraint files with ``GRADE`` set to 900, as a
Tcl variable or in the environment, beside ``SIGNOFF_MODE``. The views of
the two grades differ only where a constraint of the grade enters them;
their arcs come from the same netlist and parasitics.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``cmp_part/cmp_part.gds``
     - layout, the memories drawn as their abstracts' pins
   * - ``cmp_part/cmp_part.lef``
     - abstract, every layer in use closed but for the pins
   * - ``cmp_part/cmp_part_{slow,typical,fast}.lib``
     - timing views at SS, TT and FF, 1,000 ps grade
   * - ``cmp_part/cmp_part_g900_{slow,typical,fast}.lib``
     - timing views at SS, TT and FF, 900 ps grade
   * - ``cmp_part/cmp_part.v``
     - final netlist with the scan chains
   * - ``cmp_part/cmp_part_{slow,typical,fast}.spef``
     - parasitics
   * - ``cmp_part/cmp_part.sdc``
     - constraints of every mode
   * - ``cmp_top/cmp_top.gds``
     - layout with the four partitions merged from the partition's GDS
   * - ``cmp_top/cmp_top.v``
     - final netlist with the scan chains
   * - ``cmp_top/cmp_top_{slow,typical,fast}.spef``
     - parasitics
   * - ``cmp_top/cmp_top.sdc``
     - constraints of every mode
   * - ``reports/cmp_part.budget.toml``, ``reports/cmp_part_g900.budget.toml``
     - the partition's port budgets of each grade as sign-off limits
   * - ``reports/budgets.rst``
     - the port budgets document, with the first and second tables of each
       grade
   * - ``reports/flat_timing{,_g900}/{func,shift}_{slow,fast}.txt``
     - flat timing of both levels at each grade, with each group's figures
       per instance in ``*_groups.txt``
   * - ``reports/view_check/``
     - reports of the view check
   * - ``rtl/``
     - the RTL of both levels, as the release's sources hold it

Each level has one constraint file for every mode. The mode is read from
``SIGNOFF_MODE``, as a Tcl variable or from the environment, and must be
``func`` or ``shift``. Without it, the file gives the layout flow's
setting, which leaves ``scan_en`` free. Both files source the sign-off
command's SDC helper and need it at its install path
(``/opt/signoff/sdc.tcl``), since every port delay is set through its
procedure ``at_mean_arrival``. The partition's timing views are
written in that setting with ``TIMING_VIEWS`` set to 1, which leaves out
the input drivers. The kit has one set of extraction rules, so one
extraction serves every corner and the three SPEF files of a level are
identical. No abstract or timing view of the top itself is written.

Against release 1.7.1 (run 40), every view of release 1.8 is new: both
levels were laid out again by the flow of runs 41 to 43, which extracts
the routed layout as sign-off does, on the same floorplans, pins, pin order
and die areas; the top's register tree and ``clk_axi``'s tree stand behind
chains of SLVT ``BUFx24`` stages (section Clocks and resets).

Against release 1.7 (run 38), every view of release 1.7.1 is new: both
levels were laid out again by the flow of runs 39 and 40, on the same
floorplans, pins, pin order and die areas; the partition's port registers
lie within 40.8 ps of its mean clock arrival at SS, and the top's hold
buffers on the slices were traded for faster masters where the hold
margin allows.

Against release 1.6 (run 34), every view of release 1.7 is new: both
levels were laid out again by the full flow, at 900 ps, with the spare
cells, on the same floorplans, pins, pin order and die areas. The
partition's abstract has the same pins and pin shapes; its timing views
keep every arc and change in their values. The netlists hold SLVT cells
(``*_ASAP7_75t_SL``), given by slack on the routed databases, whose
Liberty, abstracts and GDS are the kit's SLVT libraries. The 1,000 ps
grade's constraints and budget table are unchanged but for the grade
variable.

``make view-check`` holds the partition's views to the routed partition,
in the layout setting in which they are written. In run 13 all 574 ports
agreed within 0.81 ps at SS, TT and FF, the abstract's 577 pins and 609
pin shapes lay inside the routed pins, and M1 to M6 were closed over the
whole die.

Spare cells
-----------

From release 1.5 on both levels carry spare cells for metal-only changes
(Brackley-CMP plan, section Spare cells): 37 groups and 518 spares in each
partition, 28 groups and 354 spares at the top, every group with its own
``TIELOx1`` (run 30). Their instances are named ``spare_gNN_<kind>_<k>`` and
``spare_gNN_tie``, so that the block's netlists hold 4 x 555 + 382 cells
that drive nothing. Every input of a spare is tied to its group's tie cell,
but for a spare flop's clock pin, which is on the ``clk_core`` tree; no
spare flop is on a scan chain. Tools at the chip level must keep them
(unloaded logic is not to be swept), and they count in the block's power:
0.098 mW for each partition's spares and 0.023 mW for the top's on the
workload at TT (runs 29 and 30). Nearly all of it is the clocked spare
flops': 92.8 of the 93.2 uW that a partition's spare cells draw in
sign-off's ``power/instances.tsv`` (run 30).
``make spares`` counts them in the final DEF and netlist of each level.

ECO procedure
-------------

Release 1.6 changed the top's function by metal and via layers alone, on
the spare cells of release 1.5 (run 34). Its scripts, make fragment and
sign-off configuration with the ``[frozen]`` table stand at commit
``e77a9d0``, which builds release 1.6; the main line builds both levels
by the full flow again and no longer carries them. Release 1.4's counter
ECO on the routed partition stands at commit ``6ccdfa1`` (run 23).

A change for release 1.7's layout follows the same steps on its routed top
or partition: the functional difference of the routed netlist and the
resynthesized RTL, its mapping onto the spare kinds, the spares wired and
only the changed nets routed, with a sign-off configuration of its own
that holds the rest with a ``[frozen]`` table.

Exceptions
----------

.. list-table:: Timing exceptions
   :header-rows: 1

   * - Level
     - Constraint
     - Modes
     - Reason
   * - top
     - maximum delay of 1,000 ps from ``rst_core_n`` and ``rst_axi_n``,
       clock latency ignored
     - all
     - Both resets are asserted asynchronously and released through
       two-stage synchronizers, so they get a bound in place of a budget.
       The bound also covers any path from them to the AXI outputs.
   * - top
     - no hold check from ``rst_core_n`` and ``rst_axi_n``
     - all
     - Assertion is asynchronous and release is sampled again by the
       synchronizers.
   * - top
     - input delay of 0 on ``clk_axi`` at both reset pins
     - all
     - It only gives the reset paths a launch clock, so that no endpoint
       is left unconstrained.
   * - both
     - ``scan_en`` held by case analysis
     - ``func`` 0, ``shift`` 1
     - ``scan_en`` is static within each mode.
   * - both
     - setup over three ``clk_core`` cycles and hold over two from
       ``scan_en``, counted on the capturing clock at the top
     - layout only
     - ``scan_en`` changes only with the shift clock, and the layout flow
       leaves it free so that hold repair covers the shift paths. Sign-off
       never reads this multicycle path.
   * - both
     - 10% early and late derate on every ``fake*`` memory cell
     - all
     - The memories have a typical view only.

Sign-off counts 3 exceptions at the top, with 8 endpoints excepted
(run 11), and 1 in the partition, with none excepted (run 09).

.. list-table:: Sign-off entries
   :header-rows: 1

   * - Level
     - Entry
     - Reason
   * - both
     - scan ports inserted by the layout, checked with ``scan_en`` at 0
     - The chains are stitched after global placement, and the RTL ties
       ``scan_out`` low. Chip-level scan must use the final netlists.
   * - top
     - ``rst_core_n`` and ``rst_axi_n`` crossing through synchronizers
     - Both resets are asserted asynchronously and pass two-stage
       synchronizers on ``clk_axi``.
   * - top
     - ``axi_bresp[0]`` and ``axi_rresp[0]`` constant
     - The slave answers OKAY or SLVERR only, so bit 0 of each response
       is always 0.

Register file abstract
~~~~~~~~~~~~~~~~~~~~~~

The kit's abstract of ``fakeregfile_128x64`` starts its M4 supply stripes
0.048 um from the pin edge, 24 nm past the ends of the signal pins and
inside M4's end-of-line spacing, so no wire reaches those pins clean. The
layout and both sign-off configurations read a copy with the stripes set
back to 0.096 um, as the ``fakeram7`` abstracts have them. ``make`` writes
the copy to ``build/macros/fakeregfile_128x64.lef`` from the kit's
abstract, and the hand-off does not include it.

With the kit's own abstract the routed partition keeps 491 markers of the
detailed router, against none with the copy (run 13). They are 227 metal
spacing, 107 shorts, 95 end-of-line keep-out, 48 end-of-line spacing,
13 cut spacing and 1 corner marker. The partition's first detailed route
left 778 (run 05). The rule deck's count with the kit's abstract was not
measured, because that layout does not route clean and no GDS was made of
it.

Memories without layout
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Use
     - Count
   * - ``fakeregfile_128x64``
     - alignment buffer
     - 4 in each partition, 16 in all
   * - ``fakeram7_64x256``
     - fail counters
     - 8 in each partition, 32 in all
   * - ``fakeram7_2048x39``
     - bin table
     - 1 in the top
   * - ``fakeram_256x64``
     - event log
     - 1 in the top

The kit has no layout for these macros, so no GDS contains memory layout.
The partition's GDS draws its 12 memories as the pin shapes of their
abstracts, and the top's GDS merges that partition four times. The top's
own two memories stay empty cells in its GDS, and sign-off draws their
abstracts' pins in their place. The partition's supply vias land on the
memories' M4 pins, so a GDS without those pins gives M4 width markers
(15,126 at the top in run 11).

Estimates
---------

The kit's Liberty of every memory is typical only. Sign-off uses it at SS
and FF with a 10% derate, so every timing figure through a memory at SS or
FF is an estimate. This includes the partition's counter update loop,
about 240 ps of derated memory access, and the 50 ps of hold that the
views give every memory input at every corner. The memories' power rests
on the same views, so the power of both levels and the IR drop computed
from it are estimates.

Other figures rest on an abstract or a sample:

* The top's layout and its sign-off time the partitions through the
  partition's timing views and route around its abstract. Flat timing
  reads the partition's netlist and parasitics into all four instances
  (runs 10, 13 and 14).
* The routes and rule checks at the register files rest on the mended copy
  of their abstract.
* The static IR drop of the partition assumes ideal supplies at its M6
  pins. The top's share comes on top of it, and the top's analysis feeds
  each partition's current in at the middle of each piece of its supply
  pins (run 17).
* The rule deck checks a sample of the die's windows (420 of 2,100 at the
  top in runs 11 and 13), so a clean result rests on that sample. The M4
  width markers of run 11 were gone in run 13.

Runs cited
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Title
   * - 04
     - floorplan and scan targets
   * - 05
     - partition clock tree and routing
   * - 06
     - first whole sign-off of the partition
   * - 09
     - partition signed off
   * - 10
     - top clock trees, routing and flat timing
   * - 11
     - first whole sign-off of the top
   * - 13
     - the top's grid, GDS merge, scan chains and hold buffers
   * - 14
     - second port budgets
   * - 15
     - ``make signoff`` from a clean checkout, first attempt
   * - 16
     - ``make signoff`` from a clean checkout, release 1.0
   * - 17
     - the top's static drop, found at the partitions' pin shapes
   * - 18
     - ``make signoff`` from a clean checkout, release 1.1
   * - 19
     - every instance held to the second budgets
   * - 20
     - ``make signoff`` from a clean checkout, release 1.2
   * - 21
     - hold padding found at its causes
   * - 22
     - ``make signoff`` from a clean checkout, release 1.3
   * - 23
     - the counter change as an ECO on release 1.3's partition
   * - 24
     - ``make signoff`` from a clean checkout, release 1.4
   * - 25
     - release 1.5 trials, the full flow with spare cells
   * - 26
     - ``make signoff`` from a clean checkout, the first full flow of
       release 1.5
   * - 27
     - ``make signoff`` from a clean checkout, release 1.5
   * - 28
     - ``make signoff`` from a clean checkout, the top's hold at FF
   * - 29
     - release 1.5 trials, the partitions' clock lead
   * - 30
     - ``make signoff`` from a clean checkout, release 1.5
   * - 34
     - ``make signoff`` from a clean checkout, release 1.6
   * - 36
     - ``make signoff`` from a clean checkout, the layout of release 1.7
   * - 38
     - ``make signoff`` from a clean checkout, release 1.7
   * - 39
     - flow trials at 900 ps, not released
   * - 40
     - ``make signoff`` from a clean checkout, release 1.7.1
   * - 41
     - release 1.7.1 on sign-off's extraction, trial layout of release
       1.8's flow, not released
   * - 42
     - layout with trial 41's margins, not released
   * - 43
     - ``make signoff`` from a clean checkout, release 1.8
   * - 46
     - ``make signoff`` from a clean checkout, release 1.8.1
