Brackley-CMP interface
======================

Brackley-CMP compares the scan-out responses of 64 chains with expected data
at the core clock, counts the fails of every scan flop, bins them by pattern
and capture clock domain, and logs the first fail events. This document
gives what is seen at the ports and registers of the top level ``cmp_top``
and of the compare partition ``cmp_part``, fully enough to verify from.
Every cycle number below is a ``clk_core`` cycle unless it says otherwise.

Clocks and resets
-----------------

``clk_core`` has a period of 1.0 ns. ``clk_axi`` has a period of 2.0 ns and
is synchronous to ``clk_core``. The 900 ps grade of the same block runs
``clk_core`` at 0.9 ns and ``clk_axi`` at 1.8 ns, with the same external
delays at the pins; every cycle count below holds at both grades. Every rising edge of ``clk_axi`` coincides
with a rising edge of ``clk_core``. Which of the ``clk_core`` edges are
shared is not fixed, so the design never relies on it. All paths between
the two clocks are timed, and every transfer between them is a pair of
request and acknowledge levels, each of which the other side samples on
every edge.

Both resets are active low and asynchronous at the pins. Each passes
through a two-stage synchronizer before it reaches any register, and every
register has a synchronous reset. So a reset takes effect at the third or
fourth edge of the synchronizing clock after the pin falls (the fourth when
the first stage goes metastable), and ends at the third or fourth edge
after the pin rises.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Synchronized by
     - Minimum length
     - Effect
   * - ``rst_core_n``
     - ``clk_axi``, then a copy stage in ``clk_core``
     - 8 ``clk_axi`` cycles (16 ns at the 1,000 ps grade, 14.4 ns at
       900 ps)
     - Returns the checker to idle, disarms it, clears the configuration,
       the sticky status bits, the event log count, ``WORDS``,
       ``BIN_DROPS`` and ``fail_flag``,
       and ends every accepted core-bound AXI transfer with SLVERR. Sets
       ``CORE_RESET_SEEN``.
   * - ``rst_axi_n``
     - ``clk_axi``
     - 8 ``clk_axi`` cycles (16 ns at the 1,000 ps grade, 14.4 ns at
       900 ps)
     - Resets the AXI4-Lite slave alone. Transfers in progress are
       abandoned without a response. The core, its configuration and a
       running test are not affected.

The core reset is synchronized in the ``clk_axi`` domain first. The AXI
slave therefore sees the core reset before any core register does, and
lowers its READY outputs from that edge. The core leaves reset a few
``clk_core`` cycles after the synchronized reset falls, and the slave raises
READY again only once the core reports that it is out of reset. A core
reset shorter than the minimum may be missed or may leave some registers
unreset. The memories are not cleared by either reset. Counters and bins
read before the first Start after a core reset have no defined value.

For ``rst_core_n`` the minimum length makes the synchronized reset stay
high until every core register has been reset and the slave has seen the
core's ready level low. For ``rst_axi_n`` it makes the slave's request
level stay low long enough for the core to abandon an unanswered request
and lower its acknowledge. The plan derives both.

After either reset ends, no AXI transfer is accepted until the slave and
the core are both out of reset. The master can hold VALID from the first
cycle after the reset. The transfer is then accepted as soon as READY
rises.

Data flow
---------

The pattern sequencer drives the north pins and the deserializers drive the
south pins. Chain ``c`` (0 to 63) occupies bits ``8c+7:8c`` of
``pat_expect``, ``pat_mask`` and ``rsp_data``. Bit ``i`` of chain ``c`` in
unload word ``w`` belongs to flop ``f = 8w + i`` of that chain, so a chain
has flops 0 to 1,023.

The round trip ``RT`` (register ``ROUND_TRIP``) pairs the expected word
sampled at the north pins in cycle ``n`` with the response word sampled at
the south pins in cycle ``n + RT``. ``RT`` may be 4 to 120.

A pair is one slot. In each slot:

* ``expected valid`` is ``pat_valid`` at cycle ``n``, and the pattern
  number and unload word are ``pat_pattern`` and ``pat_word`` at cycle
  ``n``.
* ``response valid`` is ``rsp_valid`` at cycle ``n + RT``.
* ``armed`` is true when the checker state is armed as the slot passes the
  arm point, which lies in the top two cycles before the response reaches
  the south pins. Start and Stop therefore take effect at one slot for all
  64 chains.

An armed slot with both valids is compared. Its fail bits are
``(rsp_data ^ pat_expect) & ~pat_mask``, 512 of them. Every set fail bit
increments the counter of its flop. An armed slot with exactly one valid
is misaligned. It is not compared, it sets ``STATUS.ALIGN_ERROR`` and it
writes an event record. A slot that is not armed, or has neither valid,
has no effect. The data pins are not read in a slot that is not compared.

A gapless stream compares 512 bits and updates 512 counters in every cycle.

Fail flag
---------

``fail_flag`` rises after the first compared slot with at least one fail
bit and stays high until the next Start. Edge ``k+1`` ends cycle ``k``. A
failing response word at the south pins in cycle ``m`` is sampled at edge
``m+1`` and raises ``fail_flag`` at edge ``m+6``, so the flag is high from
cycle ``m+6``, six cycles after the word. The requirement allows 8. A core
reset lowers it.

Unload rules
------------

Unload words within a pattern arrive in order from 0, one per compared
slot, with or without gaps. The fail counters of every stream that keeps
this order count exactly: gapless or not, with unloads of any length in any
mix, and with pattern numbers recurring or not. The bins follow the queue
rules (Bin queue and bin table).

The counters of word 0 are kept in a register of their own. Those of word
``w`` from 1 up are kept in bank ``w mod 2``, whose single port serves one
read or one write in each cycle, and each update of such a word takes one
read and one write. In a stream that keeps the order, a slot with a word
in a bank is followed in the next cycle by a word of the other bank or by
word 0, so no bank is read in two consecutive cycles. Word 0 takes no bank
access at all. A gapless stream of odd unloads of ``n`` words therefore
asks ``n - 1`` accesses of the even bank in ``n`` cycles, and a gapless
stream of one-word unloads asks none.

A stream that breaks the order can bring nonzero words of the same parity
in compared slots of consecutive cycles. Sustained, this asks for a read
and a write of one bank in every cycle, two accesses a cycle of one port,
which the banks cannot serve. Each compared slot whose word is nonzero and
has the same parity as the nonzero word of the slot compared in the cycle
before sets ``STATUS.OVERRUN``, and from that slot on any counter of that
bank may be wrong. No other slot sets it, and a stream in which no slot
sets it counts exactly, in order or not.

Checker states
--------------

.. list-table:: States
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - idle
     - 0
     - Nothing is compared. Configuration writes and memory reads are
       accepted.
   * - clearing
     - 1
     - Entered by Start. All counters and all 2,048 bins are written with
       zeros (2,048 cycles plus a few). The event log count, the sticky
       bits, ``WORDS``, ``BIN_DROPS`` and ``fail_flag`` are cleared at
       entry. Then the state becomes armed, or idle when a Stop arrived
       while clearing.
   * - armed
     - 2
     - Slots are compared.
   * - draining
     - 3
     - Entered by Stop. The slots still in the pipeline complete, the open
       pattern ends, the bin queue empties and every pending counter write
       is done. Then the state becomes idle.

The state and every status figure read through AXI are the core's values
at the time the read reaches the core: at the first ``clk_core`` edge after
the ``clk_axi`` edge that accepts it, the read takes the values held in the
cycle that this edge ends. Counted like the fail flag from the cycle ``m``
in which a slot's response is at the south pins, the slot enters
``WORDS``, ``ALIGN_ERROR``, ``OVERRUN`` and ``FAIL`` at edge ``m+6``, the
edge at which ``fail_flag`` rises, and ``LOG_COUNT``, ``LOG_FULL`` and
``LOG_LOST`` at edge ``m+8``. A read that reaches the core at edge ``m+7``
or later, or ``m+9`` or later for the log figures, returns them with the
slot. Slots in flight when Stop is taken are still counted, because the arm
point lies ahead of them.

Per-pattern results
-------------------

Every compared slot carries its pattern number. The top keeps one open
pattern. A compared slot whose pattern number differs from the open one
ends the open pattern and opens its own. Slots that are not compared do
not end a pattern, and neither do gaps. The drain after Stop ends the open
pattern.

Each chain has a capture domain (0 to 3) from the ``DOMAIN_MAP``
registers. While a pattern is open, the top adds, for each domain, the
fail bits of the chains in that domain, and keeps the domain's first
failing flop: that of the earliest failing slot, then the lowest chain,
then the lowest bit.

When a pattern ends, each domain with at least one fail becomes a result
of that pattern: pattern, domain, count and first failing flop. The
results of one pattern end are offered to the bin queue in the same cycle,
lowest domain first.

Bin queue and bin table
-----------------------

The bin table holds 2,048 entries, one for each pattern number and domain,
at index ``e = 4 * pattern + domain``. Each holds a 23-bit count that
saturates at 8,388,607, and the first failing flop as a 6-bit chain and a
10-bit flop number. Start writes zeros to every entry.

The queue holds 8 results. At each edge an offered result is accepted if
fewer than 8 results are then held, counting those accepted earlier at the
same edge and counting a result that leaves at that edge as still held.
A result that is not accepted is dropped, and ``BIN_DROPS`` counts it.

Results carry a fresh bit. The top keeps one seen bit for each pattern
number, cleared at Start. When a pattern ends with at least one result, its
results are fresh if the pattern's seen bit was clear, and the seen bit is
set. A recurring pattern number therefore accumulates into the same
entries.

The bin writer serves the head of the queue one result at a time. A fresh
result is written at the edge after it reaches the head (one cycle). A
result that is not fresh is read at that edge and written at the next,
adding its count to the stored count with saturation, and keeping the
stored first failing flop if the stored count was not zero (two cycles).
The result leaves the queue at the edge at which it is written.

The bins are exact when no result is dropped. With every pattern number
appearing once per run, a gapless stream of unloads of 4 words or more
keeps up with four failing domains. With recurring pattern numbers, unloads
of 8 words or more keep up. Shorter unloads lose results at a rate that the
queue rules above define exactly.

A gapless stream of one-word unloads ends a pattern in every cycle in which
the pattern number changes, and offers up to four results in that cycle.
The writer takes one result a cycle when they are fresh and one every two
cycles when they are not. So fresh results with fails in one domain are all
kept. Otherwise the queue fills within a few cycles, and from then on it
takes results only as fast as the writer serves them, lowest domain first.
In every case the bins hold exactly the accepted results, and
``BIN_DROPS`` counts the others.

Event log
---------

The event log keeps up to 256 records after Start, one for each armed slot
that is compared with at least one fail bit or is misaligned, in slot
order. When 256 records are held, later events are not recorded and
``LOG_COUNT`` stays at 256.

An event that arrives while 256 records are held is lost, and sets the
sticky bit ``STATUS.LOG_LOST``. An event is what would be recorded: an armed
slot compared with at least one fail bit, or a misaligned slot, in any
state, so also in the cycle in which Stop is taken and while draining. With
exactly 256 events after Start, ``LOG_FULL`` is 1 and ``LOG_LOST`` is 0;
from the 257th event on both are 1, so software can tell a complete log from
one that lost events. ``LOG_LOST`` is cleared with the other sticky bits, at
entry to clearing and by the core reset, and only then; the AXI reset does
not change it. It is read like the other status bits, as the core's value
at the time the read reaches the core.

.. list-table:: Event record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - misaligned
     - The slot had exactly one valid.
   * - 62
     - expected valid
     - ``pat_valid`` of the slot. When it is 0 the pattern and word
       fields are those of the slot's tag entry and have no meaning.
   * - 61:53
     - pattern
     - Pattern number of the slot.
   * - 52:46
     - word
     - Unload word of the slot.
   * - 45:36
     - fail count
     - Fail bits in the slot, 0 to 512. Zero when misaligned.
   * - 35:30
     - first chain
     - Lowest chain with a fail bit. Zero when there is none.
   * - 29:27
     - first bit
     - Lowest failing bit ``i`` of that chain. Zero when there is none.
   * - 26:0
     - stamp
     - The slot's distance in cycles from the first armed slot after
       Start, modulo 2^27. The first armed slot has stamp 0.

A record at an index of ``LOG_COUNT`` or more reads as zero, whatever the
memory holds from an earlier run. A log read waits inside
the core for a cycle in which no record is written, so it never meets a
write on the memory's port.

Counters
--------

Each flop has a counter of ``COUNTER_WIDTH`` bits (8 in this build, 6 to
8 allowed) that saturates at ``2^COUNTER_WIDTH - 1``. Each counter takes an
8-bit field in the counter window, with the bits above ``COUNTER_WIDTH``
read as zero. ``INFO`` gives the width. Start clears every counter.

AXI4-Lite slave
---------------

The slave runs on ``clk_axi``. It has a 17-bit byte address and 32-bit
data, and holds one transfer at a time.

* A write is accepted when both AW and W are valid. AWREADY and WREADY are
  raised together for one cycle. A read is accepted on AR.
* When a write and a read are both waiting when the slave is free, the
  write is taken first. A read that follows a write to the same address
  returns the new value.
* READY never depends on VALID in the same cycle. The slave answers every
  accepted transfer with one B or R beat in acceptance order, and holds
  BVALID or RVALID with its data until BREADY or RREADY.
* Every transfer except those to ``AXI_STATUS`` is carried to the core as a
  request level and answered by an acknowledge level (four phases). A
  transfer costs about four ``clk_axi`` cycles plus the core's own wait.
* An unaligned address (``addr[1:0]`` not zero) in any location, an
  address outside the map, a write with ``WSTRB`` other than ``4'b1111``, or a write to a
  read-only location gives SLVERR with no effect. A read of a write-only
  location returns zero with OKAY.
* While the core is in reset, or has not yet reported that it left reset,
  the slave accepts nothing. A core-bound transfer that the slave accepted
  at or before the edge at which it sees the core reset, and has not
  answered, is answered with SLVERR, and ``AXI_STATUS.CORE_RESET_SEEN`` is set.

Address map
-----------

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x00000`` to ``0x0FFFF``
     - counter window
     - read, idle only
     - Counters of partition ``k = a[15:14]``, unload word ``w = a[13:7]``,
       chain ``16k + a[6:3]``. Byte ``j`` of the data is the counter of
       flop ``8w + 4*a[2] + j``.
   * - ``0x10000`` to ``0x13FFF``
     - bin window
     - read, idle only
     - Entry ``e = a[13:3]``. With ``a[2] = 0`` the count in bits 22:0,
       with ``a[2] = 1`` the first failing chain in bits 15:10 and its
       flop number in bits 9:0.
   * - ``0x14000`` to ``0x147FF``
     - log window
     - read, any state
     - Record ``r = a[10:3]``. Bits 31:0 of the record at ``a[2] = 0``,
       bits 63:32 at ``a[2] = 1``.
   * - ``0x18000``
     - ``CONTROL``
     - write
     - Commands, below.
   * - ``0x18004``
     - ``STATUS``
     - read
     - State and sticky bits, below.
   * - ``0x18008``
     - ``ROUND_TRIP``
     - read, write when idle
     - Bits 6:0. Reset value 16. A write whose 32-bit value is outside 4
       to 120 gives SLVERR.
   * - ``0x1800C``
     - ``INFO``
     - read
     - Bits 3:0 are ``COUNTER_WIDTH``.
   * - ``0x18010`` to ``0x1801C``
     - ``DOMAIN_MAP0`` to ``DOMAIN_MAP3``
     - read, write when idle
     - Bits ``2j+1:2j`` of ``DOMAIN_MAPi`` hold the domain of chain
       ``16i + j``. Reset value 0.
   * - ``0x18020``
     - ``LOG_COUNT``
     - read
     - Bits 8:0, records held (0 to 256).
   * - ``0x18024``
     - ``BIN_DROPS``
     - read
     - Results dropped since Start, saturating at ``2^32 - 1``.
   * - ``0x18028``
     - ``WORDS``
     - read
     - Compared slots since Start, modulo ``2^32``.
   * - ``0x18040``
     - ``AXI_STATUS``
     - read, write 1 to clear
     - Bit 0 ``CORE_RESET_SEEN``. Kept in the ``clk_axi`` domain and
       cleared by ``rst_axi_n``. A core reset sets it while held, also
       during an AXI reset, so after overlapping resets it is 0 only when
       ``rst_axi_n`` ends last.

Bits that no field lists read as zero.

Reads of the counter or bin window in any state other than idle, and
writes to ``ROUND_TRIP`` or ``DOMAIN_MAP`` outside idle, give SLVERR with
no effect.

.. list-table:: CONTROL
   :header-rows: 1

   * - Bit
     - Name
     - Effect
   * - 0
     - ``START``
     - In idle: clearing, then armed. In any other state: SLVERR.
   * - 1
     - ``STOP``
     - In armed: draining, then idle. In clearing: the clear completes,
       then idle without arming. In idle or draining: no effect, OKAY.

Writing both bits gives SLVERR. Writing neither is accepted with no effect.
Bits 31:2 are ignored.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - ``STATE``
     - 0 idle, 1 clearing, 2 armed, 3 draining.
   * - 4
     - ``ALIGN_ERROR``
     - A misaligned slot since Start.
   * - 5
     - ``OVERRUN``
     - Since Start, a compared slot had a nonzero word of the same parity
       as the nonzero word of the slot compared in the cycle before.
   * - 6
     - ``LOG_FULL``
     - ``LOG_COUNT`` is 256.
   * - 7
     - ``FAIL``
     - The value of ``fail_flag``.
   * - 8
     - ``LOG_LOST``
     - Sticky: since Start, an event of the event log arrived while 256
       records were held, and was not recorded (Event log).

Requests that meet
------------------

* Configuration writes are accepted only in idle, and Start copies nothing,
  because the configuration registers are kept in the core and cannot
  change outside idle. An AXI reset therefore never changes the running
  configuration.
* A counter or bin read never meets an update, because both are refused
  outside idle, and idle is entered only after every pending write is done.
* A log read meets log writes only while armed or draining. It waits for a
  cycle without a write and then reads, so it returns either zero (not yet
  written) or the final record.
* Start and Stop arrive one at a time through the single request path, in
  the order the slave accepted them.
* The core takes a request in one cycle and judges it against the state
  held in that cycle. At the edge at which draining ends, or clearing ends,
  a request sees the state before that edge.
* When the slave sees the core's acknowledge and the core reset at the
  same edge, the reset wins and the transfer ends with SLVERR.
* A write that the slave abandons because of ``rst_axi_n`` may or may not
  have taken effect in the core.
* When ``CORE_RESET_SEEN`` is set and cleared at the same edge, it is
  set.

Partition ``cmp_part``
----------------------

Each partition serves 16 chains. Partition ``k`` takes bits
``128k+127:128k`` of the top's data buses. Every input is registered at
the first edge after it arrives, and every output comes from a register.

.. list-table:: Partition ports
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - east
     - Core clock.
   * - ``rst_n``
     - in
     - east
     - Synchronous reset, active low, a registered copy of the core
       reset.
   * - ``pat_expect[127:0]``, ``pat_mask[127:0]``
     - in
     - north
     - Expected data and X mask, straight from the top's north pins.
   * - ``rsp_valid``, ``rsp_data[127:0]``
     - in
     - south
     - Response word, straight from the top's south pins.
   * - ``cmp_valid``, ``cmp_armed``, ``cmp_word[6:0]``
     - in
     - north, east end
     - The delayed tag of the slot whose response is at the south pins in
       the same cycle.
   * - ``cfg_round_trip[6:0]``
     - in
     - east
     - Round trip, stable outside idle.
   * - ``cnt_req``, ``cnt_addr[11:0]``
     - in
     - east
     - One-cycle counter read request. ``cnt_addr[11:5]`` is the unload
       word, ``cnt_addr[4:0]`` the 32-bit slice (chain ``slice / 2``,
       flops ``4 * (slice mod 2)`` up).
   * - ``cnt_clear``
     - in
     - east
     - One-cycle request to write zeros to every counter (64 cycles).
   * - ``cnt_rdata[31:0]``, ``cnt_rvalid``
     - out
     - east
     - Read data, valid for one cycle. A request at the pins in cycle 0
       is registered at edge 1 and its data at edge 3.
   * - ``cnt_busy``
     - out
     - east
     - A clear, an armed slot with either valid or a counter update is
       still in the partition, one cycle late. A clear or such a slot at
       the pins in cycle 0 raises it at edge 2. It falls one edge after
       the last counter write, so at edge 5 after a lone compared slot of any
       word and
       at edge 66 after a clear, whose 64 writes end at edge 65. After a
       lone misaligned slot, which writes nothing, it also falls at edge
       5. A counter read or a clear is requested only while it is low,
       with ``cmp_armed`` low from the cycle before the request until the
       read data or the end of the clear. A read then returns every
       earlier update.
   * - ``sum_valid``
     - out
     - east
     - The slot was compared.
   * - ``sum_count[63:0]``
     - out
     - east
     - Fail bits of each chain in the slot, 4 bits a chain (0 to 8).
   * - ``sum_first[47:0]``
     - out
     - east
     - Lowest failing bit of each chain, 3 bits a chain, zero when the
       chain has none.
   * - ``sum_error``
     - out
     - east
     - The slot was misaligned.
   * - ``sum_overrun``
     - out
     - east
     - The slot's word is nonzero and has the same parity as the nonzero
       word of a slot compared in the cycle before.
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - east
     - Scan shift. The chains are stitched in the layout.

The partition's ports have a budget of each grade: the share of the path
outside the partition, counted from the mean clock arrival at its
registers. The minimums are the same at both grades. The derivation of
both grades' tables is given in the port budgets document (Port budgets,
sections Second budgets and The 900 ps grade).

.. list-table:: Partition port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Maximum, 1,000 ps
     - Maximum, 900 ps
     - Minimum, both
   * - ``pat_expect``, ``pat_mask``
     - 700
     - 675
     - -20
   * - ``rsp_valid``, ``rsp_data``
     - 650
     - 630
     - -10
   * - ``rst_n``, ``cmp_*``, ``cfg_*``, ``cnt_req``, ``cnt_addr``,
       ``cnt_clear`` in
     - 300
     - 300
     - 5
   * - ``sum_*``, ``cnt_rdata``, ``cnt_rvalid``, ``cnt_busy`` out
     - 300
     - 310
     - -35
   * - ``scan_in`` in, ``scan_out`` out
     - 600, 650
     - 600, 650
     - -10, -20

In ``shift`` every scan pin has 2,500 ps at both grades and ``scan_en`` is
held; the other ports keep their ``func`` budgets.

Partition pipeline
------------------

Edges are counted from the cycle ``m`` in which the response is at the
partition's south pins (edge ``m+1`` ends cycle ``m``).

.. list-table:: Partition pipeline
   :header-rows: 1

   * - Edge
     - Action
   * - ``m+1``
     - Response, tag, pattern slice and control inputs registered. The
       alignment buffer is read at the slot's entry.
   * - ``m+2``
     - Fail bits registered. The counter bank of the slot's word is read,
       unless the word is 0 or its update is still pending.
   * - ``m+3``
     - Incremented counters registered in the update register, and for
       word 0 also in the word-0 register. Summary outputs registered.
   * - ``m+4``
     - The update register writes its bank, or moves to the bank's
       write-back register when the bank is read at this edge. An update
       of word 0 writes no bank.
   * - ``m+5``
     - A write-back register writes its bank at the next edge at which the
       bank is not read.

The pattern slice sampled at the north pins in cycle ``n`` is registered
at edge ``n+1`` and written to the alignment buffer at edge ``n+2``. The
buffer is read at edge ``n+RT+1``, ``RT-1`` edges after the write, at
address ``write pointer - (RT - 1)`` modulo 128.

The increment of word 0 takes its input from the word-0 register, which
holds every update of word 0 from the edge at which it is registered. So in
a stream of one-word unloads each increment starts from the one in the
cycle before.

A read of another word whose update is still pending in the update register
or in the write-back register of its bank counts as a read of that bank.
The pending value moves into the write-back register at the read edge (if
it was in the update register), and the increment takes its input from the
write-back register instead of the memory. This covers two-word unloads, in
which word 1 of the next pattern is read two cycles after word 1 of the
pattern before.

A counter read of word 0 returns the word-0 register, and a clear request
writes zeros to it at the edge at which the request is registered.
