Brackley-CMP plan
=================

Brackley-CMP is the transition-delay scan capture checker of the ATE test
processor. It compares the scan-out responses of 64 chains with the
expected data at 1.0 GHz, counts the fails of every scan flop, bins them by
pattern and capture clock domain and logs the first fail events. It is
built in ASAP7 as two levels: the top level ``cmp_top`` and four instances
(``u_part0`` to ``u_part3``) of one hardened compare partition
``cmp_part``. One partition netlist, one abstract and one partition
constraint set serve all four instances. The ports and registers are
specified in the interface document (Brackley-CMP interface).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Top level
     - ``cmp_top``
     - about 13,000 cells, ``fakeram7_2048x39`` and ``fakeram_256x64``
   * - Partition
     - ``cmp_part``
     - about 20,000 cells, 12 SRAMs, four instances
   * - Core clock
     - ``clk_core``
     - 1.0 ns, the deserializers' 1:8 word rate
   * - Bus clock
     - ``clk_axi``
     - 2.0 ns, synchronous and edge-aligned to ``clk_core``
   * - Modes
     - ``func``, ``shift``
     - shift runs every clock at 5.0 ns with ``scan_en`` high
   * - Corners
     - SS, TT, FF
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
   * - Counter width
     - ``COUNTER_WIDTH``
     - 8 bits, 6 to 8 allowed

Both clocks come from the test processor's clock generator beside the PLL,
so their pins sit on the south edge just east of the PLL keep-out. They are
timed together with no clock groups. ``clk_axi`` clocks only the AXI4-Lite
slave. The partitions have ``clk_core`` only.

Crossings between the clocks
----------------------------

Every path between ``clk_axi`` and ``clk_core`` is timed, with 1.0 ns from a
``clk_axi`` edge to the next ``clk_core`` edge and from a ``clk_core`` edge
to the next ``clk_axi`` edge. No synchronizer is needed on these paths.
What the core cannot know is which of its edges are shared with
``clk_axi``, because that depends on where the reset was released. A
one-cycle core pulse can fall between two ``clk_axi`` edges, and a
one-cycle ``clk_axi`` pulse is seen on two core edges. Every transfer
between the clocks is therefore a pair of levels in four phases. The slave
raises a request level with its address and data held in ``clk_axi``
registers. The core samples the level on every edge, does the access once,
and raises an acknowledge level with its result held in ``clk_core``
registers. The slave takes the result and lowers the request, and the core
then lowers the acknowledge. Each level is seen exactly once whatever the
phase.

The configuration registers (round trip, chain-to-domain map) are kept in
the core and written through the same request path. They accept writes
only in idle, so a running test never sees them change, and an AXI reset
cannot reach them.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asserted asynchronously at the pins
and pass through two-stage synchronizers. Every register has a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset. The core
reset is synchronized in the ``clk_axi`` domain and copied from there into
the core, so the slave always sees a core reset before any core register
does. The slave's READY outputs are registers gated by the synchronized
states of both resets and by the core's ready level, so READY changes only
after a ``clk_axi`` edge and the master and slave always agree on whether a
handshake took place.

.. list-table:: Reset paths
   :header-rows: 1

   * - Reset
     - Path
     - Reaches the last register
   * - ``rst_axi_n``
     - two ``clk_axi`` synchronizer stages
     - the fourth ``clk_axi`` edge after the pin at the latest (8 ns)
   * - ``rst_core_n``
     - two ``clk_axi`` synchronizer stages, one ``clk_core`` copy stage,
       the top's reset register, the partition stage and the partition's
       input register
     - 8 ns plus 5 ``clk_core`` edges after the pin at the latest (13 ns)

A register pipeline keeps the width of the pulse, so a reset's minimum
length is set by what must overlap while it is held, not by its latency.
For ``rst_core_n`` the synchronized reset must stay high in the
``clk_axi`` domain until the core's ready level has fallen and the slave
has sampled it. That level falls 3 ``clk_core`` edges after the copy stage
first sees the reset and reaches the slave at the next ``clk_axi`` edge, at
most 3 ``clk_axi`` cycles (6 ns) after the synchronizer output rises. The
synchronizer adds up to one cycle of uncertainty at each end (2 ns each).
The sum, 10 ns, is rounded up to 16 ns (8 ``clk_axi`` cycles). For
``rst_axi_n`` the slave's request level must stay low for at least one
``clk_axi`` cycle, so that the core sees it low on two edges and abandons
an unanswered request, and the core's acknowledge must have fallen before
the slave leaves reset. That is 2 ``clk_axi`` cycles plus the 4 ns of
synchronizer uncertainty. The same 16 ns is used for both resets, so one
figure serves the test sequencer.

Pipeline and latency
--------------------

Edge ``k+1`` ends cycle ``k``. A slot's response is at the south pins in
cycle ``m``. Its expected data reached the north pins in cycle
``n = m - RT``.

.. list-table:: Slot pipeline
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - ``n+1``
     - partition
     - pattern slice input register
   * - ``n+1``
     - top
     - tag input register (valid, pattern, word)
   * - ``n+2``
     - partition, top
     - alignment buffer and tag line written
   * - ``m-1``
     - top
     - tag output register, with the armed bit (the arm point)
   * - ``m``
     - top
     - per-partition stage register
   * - ``m+1``
     - partition
     - response and tag input registers, alignment buffer read
   * - ``m+2``
     - partition
     - fail register, counter read
   * - ``m+3``
     - partition
     - summary output register, update register
   * - ``m+4``
     - top
     - channel stage register, one per partition
   * - ``m+5``
     - top
     - summary input register
   * - ``m+6``
     - top
     - ``fail_flag``

The fail flag is high six cycles after the failing word is at the south
pins, against the requirement's eight. The two spare cycles are kept for
the OR-reduction across partitions, which is the last stage ahead of the
flag.

The alignment buffer is written at edge ``n+2`` and read at edge ``m+1``,
``RT-1`` edges later. The tag line is written at edge ``n+2`` and read
into the tag output register at edge ``m-1``, ``RT-3`` edges later. A
flip-flop array can be read one edge after it is written, so the smallest
round trip is 4. The buffer has 128 entries, which bounds the round trip at
128. The requirement's 120 is the largest round trip accepted.

Every partition sees the same number of register stages on each path, and
the top places the per-partition stages for both columns, so all four
partitions work on the same slot in the same cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Ports
   * - Alignment buffer
     - ``fakeregfile_128x64``
     - 4 per partition, 16 in all
     - write and read port, both on ``clk_core``
   * - Fail counters
     - ``fakeram7_64x256``
     - 8 per partition, 32 in all
     - single port, even and odd banks of four
   * - Bin table
     - ``fakeram7_2048x39``
     - 1 in the top
     - single port
   * - Event log
     - ``fakeram_256x64``
     - 1 in the top
     - single port

Every macro stands behind a wrapper, and the project has its own
simulation model of each. The kit's Liberty for these macros is typical
only, so sign-off derates them by 10%, and every figure that rests on them
is an estimate. Every macro input has 50 ps of hold at every corner. The
macros' clock pins are therefore fed from an early branch of the tree,
about 60 ps ahead of the registers that drive them.

One abstract is not the kit's. The kit's ``fakeregfile_128x64`` starts its
M4 supply stripes 0.048 um from the cell's edge, inside M4's end-of-line
spacing from its signal pins, so that no wire reaches those pins clean. The
layout and sign-off read a copy, written by ``make``, with the stripes
starting at 0.096 um, as the ``fakeram7`` abstracts have them. With the
kit's own abstract the routed partition keeps 491 router markers (run 13).
An integrator who reads the kit's abstract must take this copy or a real
memory's view instead. The memories have no layout, so the GDS of both
levels draws them as their LEF pins, from the same abstracts.

Counter update
--------------

A partition's counters are 128 words of 1,024 bits, one word for each
unload word, with 8 bits for each of the 8 flops of each of its 16 chains.
Word 0 is kept in the word-0 register, 1,024 flops of its own. The other
odd words are in the odd bank and the other even words in the even bank,
four macros each, and macro ``j`` holds chains ``4j`` to ``4j+3``. Row 0 of
the even bank is not used.

Word ``w`` is read at edge ``R``. During the next cycle each of its 128
counters is incremented with saturation where its fail bit is set, and the
result is registered in the update register at ``R+1``, and for word 0 in
the word-0 register as well. This loop is one cycle and is not pipelined.
It holds about 240 ps of derated memory access, a forwarding multiplexer
and an 8-bit saturating increment. The word-0 register shares the even
bank's held input of that multiplexer, so the memory's read data passes no
wider multiplexer than before. The update register writes its bank at
``R+2``. If the bank is read at ``R+2``, the value moves to the bank's
write-back register instead, which writes the bank at the next edge at
which the bank is not read. An update of word 0 writes no bank.

Word 0 is read from the word-0 register, which holds each update from the
edge at which it is registered, so a stream of one-word unloads increments
from the cycle before. A read of another word whose update is still
pending counts as a read of its bank. The pending value moves into the
write-back register at the read edge, and the increment takes its input
from there. This serves two-word unloads, in which word 1 of the next
pattern is read two cycles after word 1 of the pattern before.

In a stream whose words arrive in order, the word after a word of one bank
is of the other bank or word 0. So a bank is read at most on every second
edge, and its write-back register is always free in time, whatever the
unload lengths and gaps. A gapless stream of odd unloads of ``n`` words
asks ``n - 1`` accesses of the even bank in ``n`` cycles, against the
``n + 1`` that it asked when word 0 was in the bank. Two banks alone cannot
serve every mix of lengths: with word 0 in a bank, the lengths 2 and 3 put
words 0, 1 and 2 in three different banks. Only a stream out of order can
bring nonzero words of one bank in consecutive slots, which sets
``OVERRUN``.

The word-0 register has its own clock gate, enabled by a clear or an update
of word 0, so in the workload its flops are clocked once a pattern. The
change came after release 1.3 and was built as an ECO on its routed
partition in release 1.4 (Integration notes, section ECO procedure);
release 1.5 builds it by the full flow, the word-0 registers on the
ordinary clock tree.

Top functions
-------------

The top splits each slot's fails by capture domain through the
chain-to-domain map, accumulates them per pattern and domain, and passes
the results of each finished pattern through an 8-entry queue to the bin
table. Start writes zeros to all 2,048 bins, so every bin holds the results
of the current run only. A 512-bit seen map lets the first result of a
pattern be written without a read, and later ones use read-modify-write.
The event log keeps one 64-bit record for each failing or misaligned slot,
up to 256 after Start.

A slot is armed by the state of the checker at the tag output register,
and the armed bit travels with the slot to every partition. Slots outside
the armed window are neither compared nor counted as misaligned, so Stop
and Start leave no false records.

Sizes
-----

The counter width sets the partition's size more than anything else. The
first synthesis of both levels (run 01)
was made with each allowed width. The cell counts include the macros.

.. list-table:: First synthesis
   :header-rows: 1

   * - ``COUNTER_WIDTH``
     - ``cmp_part``
     - ``cmp_top``
     - Whole design (four partitions and the top)
   * - 6
     - 12,848
     - 17,828
     - 69,220
   * - 7
     - 14,462
     - 17,828
     - 75,676
   * - 8
     - 15,742
     - 17,828
     - 80,796

The width is 8, the largest allowed, because it comes nearest the estimate
of about 93,000 cells. The design stays about 13% under the estimate at
synthesis, with nothing added to fill it. The partition is smaller than its
estimate of 20,000 cells and the top larger than its 13,000, mainly through
the domain split's adders (about 5,000 cells). Scan, clock buffers and hold
repair add to both counts after placement.

.. list-table:: Placed cells of the released layout (run 30; release 1.4's partition from run 24)
   :header-rows: 1

   * - Class
     - ``cmp_part`` release 1.4
     - ``cmp_part`` release 1.5
     - ``cmp_top`` release 1.5
     - Whole design, release 1.5
   * - Logic
     - 12,170
     - 12,556
     - 12,054
     - 62,278
   * - Scan flops
     - 4,853
     - 4,853
     - 5,541
     - 24,953
   * - Clock gates
     - 5
     - 5
     - 147
     - 167
   * - Clock buffers and delays
     - 215
     - 235
     - 376
     - 1,316
   * - Hold buffers and delay cells
     - 886
     - 885
     - 1,901
     - 5,441
   * - Repeaters and port buffers
     - 1,940
     - 1,707
     - 5,763
     - 12,591
   * - Ties
     - 264
     - 264
     - 1
     - 1,057
   * - Spare cells and their ties
     - none
     - 555
     - 382
     - 2,602
   * - All of these
     - 20,333
     - 21,060
     - 26,165
     - 110,405
   * - The same without the spares
     - 20,333
     - 20,505
     - 25,783
     - 107,803
   * - Taps and end caps
     - 4,208
     - 4,208
     - 11,533
     - 28,365
   * - Fillers and decaps
     - 56,131
     - 59,109
     - 219,360
     - 455,796

The planned size is therefore about 107,800 placed cells without the
spares, 110,400 with them, and 50 memories, against the estimate of about
93,000, 16% and 19% over it. The difference lies in the cells that layout
adds (hold padding, a twentieth of the design, the slice repeaters and port
buffers, and the clock trees), in release 1.4's word-0 registers, 1,025
flops in each partition, and in the spares. Release 1.4 placed 107,224
(run 24), release 1.3 102,128 (run 22) and release 1.2 112,500 to 113,600,
of them 15,000 to 16,100 hold buffers (runs 18 and 20). Synthesis gives
87,550 cells in release 1.4 and 1.5 against 83,522 in release 1.3 (four
partitions and the top, as sign-off counts them), the width stays at 8, and
no cell is added to reach a count. ``make cell-classes`` writes the table,
and with the cells' LEF also their area by class.

Floorplan
---------

The partition's width is set by its counter macros. Each of the four pairs
of ``fakeram7_64x256`` (33.25 x 46.8 um) stands with its two pin edges
facing a 25.92 um slice channel, the even macro mirrored (MY) and the odd
macro in R0, which are the only two orientations that keep the pins on the
M4 tracks. Two pairs stand side by side in each of two rows: 4 x 33.25 um
of macros, 2 x 25.92 um of channels and a 16.2 um strip on the east edge
give a core 201.04 um wide. The height follows from the 52% starting
utilization: 15,819 um2 of cells and macros at 52% over that width is
151.3 um, rounded up to the 2.16 um macro grid. With a 2.16 um margin, the
partition is 205.36 x 157.68 um. That height is fixed with the RTL: the
netlist of release 1.4 and 1.5 is larger (16,238 um2), and at 52% would
give a core 2.16 um taller, so the layout takes the frozen core height of
153.36 um and starts at 52.7% (run 25).

The four alignment macros stand along the north edge under the pattern
pins, with the pattern input registers around them. The response registers
run along the south edge and the summary and request registers along the
east edge, each in a fenced band beside its pins, so that every port path
inside the partition is short and the same for all instances.

Pattern pins are on M5 on the north edge, ordered by chain west to east, at
0.576 um (three times the 0.192 um spacing that leaves a free M7 track
beside each pin for a crossing wire). Response pins are on the south edge
at 1.152 um. The tag pins stand at the east end of the north edge. All
other pins are on the east edge on M4.

The top is 499.82 x 416.88 um (1.20:1). The partitions stand in two columns
of two rows, all in R0, with channels of 10.6 um between the columns and
11.9 um between the rows, which the partition grid rounds down from the
12 um limit. The PLL keep-out takes the south-west 45 x 45 um (40 um and the
5 um halo), with no rows and an M7 obstruction. The west column stands on
it, 50.1 um above the south edge. Its west edge is set so that the
partition's first response pin, 20.9 um from its west edge, lies east of the
keep-out and of the clock pins, which stand just east of the keep-out on
the south edge. The east column stands one channel below the north margin,
and the strip below it, 73 um tall, is the east-west corridor of the top.
A strip along the east edge holds the bin table and the event log against
the east pins, with the top's logic beside them.

The corridor first lay above the east column, as the architecture drew it.
The far row's pattern bits then crossed the north row and the corridor on
one M7 stretch of about 240 um and reached ``u_part2`` 40 ps after their
700 ps budget. With the corridor below, they cross the north row and one
channel, and the response bits, which arrive 200 ps earlier, take the
corridor instead (run 19).

The top's pattern pins stand on the north edge over the columns that use
them, and its response pins on the south edge. Bits for the row that the
wire must cross are on M7 and reach the far row's pins by one jog in the
channel. The other bits are on M5. AXI4-Lite, the fail flag, the resets and
the scan ports are on the east edge.

Power grid
----------

The static drop limit of 3% is shared as 2% at the top and 1% inside a
partition. The partition has M1 and M2 rails, M5 straps 0.216 um wide every
5.4 um and M6 straps 0.576 um wide every 10.8 um. The M6 straps are its
supply pins. A first grid of half that density dropped 2.5% inside the
partition at its 92 mW (run 08), and this
one drops 0.51%.

.. list-table:: Top grid (width and pitch of each net's straps, um)
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails
     - standard-cell rows
   * - M5
     - 0.12 every 5.4
     - core, and 0.12 every 2.7 over the two memories
   * - M6
     - 0.288 every 10.8
     - core
   * - M7
     - 0.544 every 5.4
     - outside the bus columns
   * - M7
     - 0.288 every 2.304, VDD and VSS 1.152 apart
     - inside the bus columns, over the partitions
   * - M8
     - 1.6 every 12.5
     - whole die
   * - M9
     - 1.6 every 50
     - whole die, one strap of each net in every bump pitch

The chip feeds each rail through bumps every 50 um in both directions,
the two rails staggered by half a pitch, so that a bump of the other rail
stands 35 um away. Each bump lands on an M9 strap of its rail, and its pad
of 16 um covers 16 um of the strap. The top's supply pins are these
footprints, 80 of each rail, and sign-off feeds each rail there alone.

Each partition draws 92 mW, 131 mA at 0.7 V, over 205 x 158 um, or
4.0 uA/um2. Its M6 pins must be joined from M7 across its whole width, since
M6 carried sideways over 150 um dropped 31.8% (run 11). Inside the bus
columns the crossing slices' M7 tracks lie every 0.576 um on one phase, so a
0.288 um strap fits between two of them with the 0.072 um spacing of wide
M7, and the straps stand every second gap. A strap then collects
2.304 x 12.5 um of partition between two M8 straps of its net, which
drops under 1 mV along the strap at M7's 0.4 ohm a square, and M6 inside
the partition carries current no more than 1.2 um sideways.

The top's drop analysis feeds a hardened block's current in at the middle
of each of its supply pin shapes. With each M6 strap written as one shape
across the partition, the whole strap's current, about 9 mA, came in at one
point and rose through the two or three M7 straps there, and one stack of
cuts carried 8.6 mA (run 17). Most of the 2.62% and 2.95% of run 16
came from there, which the denser meshes of run 15 could only offset by
lowering the rest of the path. The partition's
abstract therefore writes each M6 strap in pieces, one for each via from
the partition's M5 straps below, where its own current enters the strap.
A piece ends on the track of a response pin, which the top keeps clear of
its supply straps, so that no top strap lies across two pieces and the
vias onto the partition stay whole. The top's grid script stops on a strap
across the end of a piece. The metal is the same as before. With the
pieces and the bumps' footprints, the top drops 1.35% on VDD and 1.55% on
VSS (run 17), within its 2% share, and the two levels add to 2.06% against
the block's 3%. The worst VDD node is then in the bottom row under the
clock root, south of the first bump row, and the worst VSS node is the
event log's memory.

M6 and M8 are never joined directly, because that via stack would bar M7
across every track. The connections between M6 and M7 and between M8 and
M9 use a wider cut pitch than the kit's default, which the rule deck needs.

Scan
----

Full scan uses the kit's mux-D scan flops, swapped in after the floorplan,
and the kit's ICG clock gates, instantiated in the RTL behind a wrapper
with ``scan_en`` on their test enable. Chains are stitched by location after
global placement. The partition has four chains of 1,213 and 1,214 flops
(957 before the counter change of release 1.4). The top has
six ``clk_core`` chains of 908 and 909 flops and one ``clk_axi`` chain of 92
flops, so no chain mixes clocks and no lockup latch is needed, and no chain
is longer than the partition's by more than 10%. No chain ends on a
synchronizer's first stage. The 16 partition chains pass through the top to
``scan_in[15:0]`` and ``scan_out[15:0]``. The top's own ``clk_core`` chains
use bits 16 to 21 and its ``clk_axi`` chain bit 22.

The top first had three ``clk_core`` chains of 1,816 and 1,817 flops, so the
shift time was set by chains nearly twice the partition's. They were split
in six after the RTL freeze, which widened ``scan_in`` and ``scan_out`` from
20 to 23 bits.

Spare cells
-----------

Both levels carry spare cells from release 1.5 on, so that a late fix can
be made by a change of the metal and via layers alone, at the partition and
at the top, without new base layers. Release 1.6 used them for one at the
top (Spare plan against its use, below).

The spares stand in groups. Each group holds, from the kit's LVT cells like
the rest of the design:

.. list-table:: One spare group
   :header-rows: 1

   * - Cells
     - Use in a metal-only change
   * - 2 ``INVx2``, 1 ``BUFx2``
     - inversion, a flop's Q from its QN, a repeater or a short delay
   * - 2 ``NAND2x1``, 2 ``NOR2x1``
     - enables, decodes, a synchronous reset ahead of a flop's D, a counter's
       carry
   * - 1 ``AOI21x1``, 1 ``OAI21x1``
     - set and clear terms, a state machine's next state
   * - 1 ``AOI22x1``, 1 ``OAI22x1``
     - a 2:1 mux with an inverter (the kit has no MUX2), the hold leg of a
       gated enable
   * - 1 ``XOR2x1``
     - a counter bit's toggle, a compare, a parity
   * - 2 ``SDFHx1``
     - state: the design's own scan flop
   * - 1 ``TIELOx1``
     - the group's tie cell

So a group builds a counter bit (a flop, the XOR2 and a NAND2 for the
carry), a register with a gated enable (a flop whose D takes the AOI22 and
an inverter as a hold mux), a state machine of up to four states (two flops
and the NAND2, NOR2, AOI and OAI gates), or a 2:1 mux. Two neighbouring
groups give twice that.

Each group stands fixed on legal sites of two neighbouring rows, about 4 um
wide, placed after global placement so that the logic is legalized around
it. Every input of a spare is tied through its group's own tie cell and
every output is left open. The gates and tie cells are ``dont_touch``, so
that no repair step sizes, moves or removes them. The flops are not, since
the clock tree builder stops on a ``dont_touch`` register.

A spare flop's clock pin is the one input that is not tied. It is joined to
the ungated root of the clock of the register nearest to its group before
the clock tree is built, so the tree builder balances it with the other
registers, no register is unclocked, and a metal-only change that uses it
leaves the clock tree as it is. All spare flops of release 1.5 are on
``clk_core``. A group that stands more than 25 um from every register, as
along the edges among the port buffers, holds no flops, so that the tree is
not drawn out to it. A spare flop's data, scan input and scan enable are
tied low, so it is on no scan chain and loads a constant in every mode.

A metal-only change that uses a spare flop connects its D to the new logic
in place of the tie. The design's registers have no asynchronous reset (the
kit's scan flop has none), so a reset is a gate ahead of D: a NOR2 with the
inverted reset, or an AOI. The flop stays off the chains unless the change
also relinks one: the chain is broken between two neighbouring flops, the
first one's QN goes to the spare's SI, the spare's QN to the second one's SI,
and SE goes onto the chain's scan enable; the flush test of the final
netlist then shows the new length and inversion.

The groups stand on a grid over the standard-cell area, at the points that
have placed logic or a signal port within half a pitch, and are moved to
the nearest free point where a grid point falls on a macro, a partition or
a blockage. A finer grid is laid where the registers of the logic most
likely to change stand, and groups are added at any logic that is still
farther than a set reach from every group.

.. list-table:: Spare grid and figures (run 30)
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
   * - Grid pitch, dense pitch, reach
     - 36, 20 and 30 um
     - 60, 30 and 50 um
   * - Dense grid over
     - the counter (``u_counter``), the compare and fail registers
       (``fail_q``), the chain summaries (``sum_*``)
     - the bins (``u_bin_queue``), the event log (``u_event_log``), the AXI
       registers (``u_axi``), the fail flag's tree (``u_summary_input``)
   * - Groups, of them without flops
     - 37, 0
     - 28, 19
   * - Spare cells (tie cells apart)
     - 518: 74 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 37 each of the
       single kinds, 74 ``SDFHx1``
     - 354: 56 each of ``INVx2``, ``NAND2x1`` and ``NOR2x1``, 28 each of the
       single kinds, 18 ``SDFHx1``
   * - Share of the placed standard cells
     - 2.5% of 21,060
     - 1.4% of 26,165
   * - Largest distance from placed logic to a group's centre
     - 53.4 um, at four input buffers in the south-east corner, where the
       port bands and the macros leave no room within 30 um; 100 of 20,505
       logic cells over 30 um; counter 20.9 um, fail registers 17.7 um,
       summaries 26.7 um
     - 181.8 um, in the channels between the partitions; 4,043 of 25,783
       logic cells over 50 um, 3,363 of them in the channels and 679 in the
       north and south edge bands (counted on run 30's DEF by a one-off
       script); bins 30.6 um,
       event log 16.8 um, AXI 17.4 um, fail flag tree 14.4 um
   * - Spare cell area, ties included
     - 74.4 um2
     - 42.5 um2

The partition's groups stay out of the fenced bands of its port registers
along the north, south and east edges (with 3 um more), where a group in
the pattern band had left the pattern registers clocked 24 ps before the
mean (run 27).

The top's groups keep 6 um from the partitions and macros, which keeps them
out of the 10.6 and 11.9 um channels between the partitions, and none
stands within 25 um of the north and south edges, among the slices' port
buffers and first repeaters, which groups there pushed aside (run 25). The
layouts with groups in the channels gave 2,541 hold buffers or stopped at
the clock tree stage, for a cause that was not found (run 25), so the
channels' logic, the slice repeaters and the stage registers, lies up to
182 um from a group. A fix there would use the groups at the channels'
ends or the partition's own spares near its pins.
No group stands in the PLL keep-out or its halo, which is a blockage with
the groups' clearance added, and the floorplan check finds no cell there.

``make spares`` counts the spares of each level's final DEF and netlist by
kind and region, checks every group whole, every input on its tie net (a
flop's clock on the clock tree), every output open and the share at least
1%, and gives the distances above. After a metal-only change it checks
every used spare against the change's list and counts used and free spares
by kind and group. ``make spares-faults`` plants a removed spare and a
floating input at each level, and a used spare left tied at the top, and
each must fail. ``make spares-pictures`` draws both levels with the groups
ringed, and the top's changed area with the used spares and the rerouted
nets.

Spare plan against its use
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 added ``STATUS.LOG_LOST`` at the top from spares alone. The
new sticky bit and its read took one flop and eleven gates from two groups
beside the event log and the control registers, as the dense grid over the
event log meant: ``spare_g27`` (eight spares, among them the flop) and
``spare_g16`` (four). The flop joined chain 16 between two ``ack_rdata``
registers, and no spare buffer was needed for hold.

.. list-table:: Spares used by release 1.6 at the top (run 34)
   :header-rows: 1

   * - Kind
     - Used
     - Left
   * - ``SDFHx1``
     - 1
     - 17
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - 53, 53
   * - ``INVx2``
     - 2
     - 54
   * - ``AOI21x1``, ``OAI21x1``
     - 2, 1
     - 26, 27
   * - ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 0
     - 28 each

The groups used stand 5.1 and 5.5 um from the nearest event log register,
and 0.3 and 30.3 um from the nearest ``ack_rdata`` register of the status
read path. The mix served: the patch's synthesis onto the spare kinds chose
NAND2, NOR2, AOI21, OAI21 and inverters, and a group holds two of the
first three kinds, so the change spread over two neighbouring groups as
planned. The top's 17 spare flops left are all on ``clk_core``. A change in
the ``clk_axi`` domain would have to rewire a spare flop's clock pin to a
leaf of that tree, which the tree builder never balanced for it.

The 900 ps grade
----------------

The block is also sold as a faster grade, with ``clk_core`` at 0.9 ns and
``clk_axi`` at 1.8 ns, for the test processor whose deserializers run
their word clock at 1.11 GHz. One layout serves both grades: the flow
closes it at 900 ps, and each grade is signed off on the same GDS, DEF and
netlists with its own constraints, limits, budget table and partition
views (``cmp_part_g900`` and ``cmp_top_g900``). The function, the cycles
and the outline, pins and pin order are release 1.6's. The external delays
stay as at 1,000 ps, so every input and output path loses the full 100 ps.

At 1,000 ps release 1.6 kept about 35 ps on the pattern slice at both
levels. Timed at 900 ps, its partition missed its pattern budget of 700 ps
by 66.1 ps and its top the slice into ``u_part0`` by 53.6 ps. The
partition's internal paths kept 60 ps or more, and the top's own paths
missed by up to 14.5 ps (from the accumulator into the bin queue), which
the flow's own repair at 900 ps closed. So the 100 ps are a matter of the
slices and the pattern tag, and were found there, in this order (run 35,
gains read between its trials):

.. list-table:: Where the pattern slice's 100 ps came from (SS)
   :header-rows: 1

   * - Step
     - Level
     - Gain
   * - Hold padding of the slice registers on the routed wires alone, in a
       second ECO pass without setup margin, and trimmed to the smallest
       delay cell that keeps the margin
     - partition
     - about 30 ps; the padding had kept up to 20 ps more hold than needed
       at FF, each ps of which costs 2.3 ps at SS
   * - The slice registers on early branches of their own, 30 to 36 ps
       ahead of the registers at SS, within the 45 ps that sign-off allows
     - partition
     - 7 ps; a tree buffer is 1.5 times as slow at SS as at FF, a delay
       cell 2.3 times, so an earlier clock saves more padding than setup
   * - The far row's partitions clocked about 60 ps later than the near
       row's, each partition's clock lead balanced on its own at the tree
       and again on the routed wires
     - top
     - about 40 ps on the far row's slices, whose inputs had 28 ps or more
       of hold at FF; in flat timing the mean of all registers moves 0.4 ps
       for each ps, so the near row and the top's own inputs lose some
       20 ps there
   * - The top's slice pins padded on the routed wires alone, padding that
       the routed wires do not need taken out
     - top
     - up to 30 ps on the near row's slices
   * - The pattern tag's registers on an early branch made of a delay cell,
       37 ps ahead at SS and further at FF
     - top
     - 20 ps on the tag, whose hold padding had taken some 100 ps at SS
   * - SLVT by slack on the routed database, and LVT given back where the
       slack allows
     - both
     - 4 to 10 ps on the slices and the tag (258 SLVT cells in the
       partition, 882 at the top)
   * - Hold buffers on paths short of setup traded for faster masters, and
       pairs of them merged, where the hold margin allows (release 1.7.1,
       run 40)
     - top
     - flat setup at 900 ps from -0.5 to +8.2 ps on one routed database;
       the pattern slices 5 to 13 ps earlier at the four instances
   * - The grade's second budget table, which gives the partition 15 ps
       more of the pattern slice than the first
     - both
     - the partition keeps 11.4 ps against 675 ps

Synthesis for delay was not needed: the partition's internal paths kept
78 ps or more after the flow at 900 ps, and the top's 28 ps or more after
its own repair. Wider wires on the crossing stretches were tried
and rejected: at twice the width the bus columns over the near row, which
leave some 6.75 M7 tracks for each pair of crossing bits between the
supply straps, overflowed by 793 at global route and sent the slices on
detours of up to 57 fF. Clocking the near row 20 ps earlier than the
top's registers, to lower the flat reference, padded the partitions'
outputs into the top's stage registers for hold and left the counter read
path at -223 ps after global route.

The flow holds every partition input to its maximum budget less 20 ps,
because flat timing counts the top's inputs from the mean clock arrival
over all registers, which the later clocked far row puts some 20 ps after
the top's own registers, and until release 1.7.1 it asked the top's own
scan outputs for 18 ps more hold for the same reason (release 1.8's margins
are measured: section The clock across corners).

After release 1.7, run 39 tried the grade's two open items in the flow
(branch ``wip-900-flow``, not released). The partition's port skew closes
when its ECO holds the response registers' branch under 40 ps, but every
change of the partition's views lays the top out anew, and the trials
showed what decides the top at 900 ps: the offset between the top's own
registers, from which the top's sign-off reads the slices' hold, and the
mean over all registers, from which flat timing reads their setup. It lay
18 ps at FF in run 38 and up to 28 ps in run 39's layouts, since the flow
balances the partitions' lead on the top's registers at SS alone; each ps
of it is hold padding at FF that flat timing pays for at SS. The trials
also found that the flow read the port delays before extraction, and that
the ECO's own routing straightens detoured crossing slices after the
repair has timed them (run record Run 39: flow trials on release 1.7's
two open items at 900 ps).

Release 1.7.1 (run 40) takes run 39's flow to the main line and adds a
trade in the top's ECO. A path padded for hold can keep up to a whole
delay cell more hold than its margin, since the smallest SLVT delay cell
gives 11.3 ps at FF; on run 39's last layout the worst slices into
``u_part2`` kept 8.8 ps more than the margin and paid for it at SS. On
every path under 30 ps of setup against the partitions' maximum budgets,
each hold buffer now takes the master, of four delay cells and three
buffers in its own threshold voltage, that leaves the most setup while
every path through it keeps the hold margin, and where it drives another
hold buffer alone the pair may become one cell, which then takes the
master that the timing allows once its pair is gone. The budgets' maximum
delays were also set twice with the second counted from the first, which
hid the budget from the SLVT step; they now replace each other. On the
same routed database flat setup at 900 ps went from -0.5 to +8.2 ps,
``u_part0``, ``u_part1`` and ``u_part3`` came inside the pattern budget,
and ``u_part2`` stays 2.7 ps outside it (run record Run 40: release 1.7.1,
the 900 ps grade's hold buffer trade).

The clock across corners
------------------------

Release 1.8 keeps the two levels' clocks in the same relation at SS and FF
(run record Run 41: the clock across corners, measured and rebalanced).

One extraction. Every layout stage that times routed wires, the
partition's timing views, flat timing and the boundary check read the
parasitics that sign-off extracts: the stage writes its DEF and extracts
it with the program, rules and via resistances that sign-off uses
(``flow/common/extract.tcl``), and the result equals sign-off's SPEF. The
layout tool's own extraction, which the flow read until release 1.7.1,
clocked release 1.7.1's registers 4 to 8 ps earlier than sign-off's, and
the stage registers up to 15.1 ps earlier, through the long trunks of the
top's register tree (finer RC segments and less coupling capacitance);
the margins that covered that (12 ps of hold between the clocks, 13 ps at
the stage registers, 4 ps at the input ports) are gone.

Composition of the trees. The partitions' clock path is the top's block
branch (``BUFx12f`` and ``BUFx16f`` on long trunks) and the partition's own
tree, together some 1.48 times as slow at SS as at FF; the top's registers
stood behind a chain of LVT ``BUFx6f`` (1.74 times) and their own tree
(about 1.55). A partition balanced to its partners at SS therefore came
later against them at FF, by 21 to 24 ps in the near row. The chain ahead
of the register tree, and ``clk_axi``'s chain that matches it, are now
SLVT ``BUFx24`` (1.44 times in Liberty), each stage 50 um from the next,
so that part of its delay is wire, the same at both corners. The blocks'
own delay cells and the macros' branch keep LVT buffers; the mean
insertion at SS stays where it was.

The leads at SS are set as before: the near row's clock pins lead the
top's registers by the view's longest insertion, the far row's by 64 and
60 ps less (``block_lead_offsets``). Measured against the registers they
exchange data with, the near row now lies 8 to 9 ps before them at SS
(release 1.7.1: 14 to 16 ps before); that is the lead that gives the near
row its pattern room (55.9 and 58.3 ps against release 1.6's aims, 46.6 and
38.2 ps), and it was kept. At FF every partition lags less than at SS: the
near row lies 19 to 26 ps before its partners, the far row 11 to 13 ps
after them (release 1.7.1: 7 to 8 ps after, and 43 to 50; run 43). The
partitions' outputs keep their hold at FF in flat timing (3.6 ps and more).

Margins from a layout. The flow's boundary margins are set from trial
layout 41 and checked on every final layout by ``make clock-check``
(``scripts/flat_timing/clock_check.py``), which fails where the final
layout's figure exceeds the margin: the partitions' inputs 20 ps inside
their maximum budgets and the pattern tag's ports 20 ps early (flat
timing's reference 14 to 15 ps after the top's at SS), the slices held
4 ps early to their minimum budgets, the top's ``clk_core`` inputs 8 ps and
its scan outputs and fail flag 4 ps more hold (the reference 4 ps before
the top's at FF), and 52 ps more hold on the top's outputs (derates on two
unshared clock paths where flat timing's reference lies in a partition).
The check also compares the flow's clock arrival with sign-off's at every
register and partition clock pin (within 3 ps) and reports the clock
targets of the release.

RTL freeze
----------

The RTL and the macro models are frozen as of commit ``03dc064``. The whole
sign-off runs of both levels (runs 09 and 11) called for no change to them,
and coverage and mutants run in CI from here on. A later RTL change needs a
reason from a report, a review or a failing test, recorded with it. The
one such change so far widened the top's scan ports for the shorter chains
(see Scan), and left the logic as it was. The
outlines at the freeze are 205.362 x 157.680 um for the partition and
499.824 x 416.880 um for the top.
