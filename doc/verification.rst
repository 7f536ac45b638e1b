Verification
============

The testbench (``tb/``) is written from the interface specification, with a
reference model in SystemVerilog that keeps every flop's counter, the bin
queue edge by edge, the event log and the status registers. It drives
``cmp_top`` at its ports alone and checks every read against the model. The
partition is tested where it stands, through all four instances. The bench
runs in Verilator, which sign-off uses, and in the team's four-state
simulator.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review rows
   * - ``test=workload``
     - A sustained gapless stream at full rate with a mix of fails and
       masks. Measures compared bits and counter updates per cycle from
       the log records and the counters read back, and the fail flag's
       latency. Gives the activity for power.
     - 
   * - ``test=counters +then=unloads``
     - Two-word unloads with the same flop failing, with and without
       gaps, mixed with 4, 64 and 128-word unloads. One word failing in
       all four partitions. Saturation of every counter field through the
       write-back registers, distinct counts in every word, Stop at the
       last slot with counter reads right behind it, a full log. The
       partition's own ports, on the bench's copy (below). Then, from a
       fresh reset, ``test=unloads``: gapless one-word unloads with fresh
       numbers in one domain and recurring numbers in every domain;
       gapless odd unloads of 3, 5 and 125 words with the same flops
       failing in every pattern up to 255; every field of words 0 to 4
       saturated and read back; mixes of 1, 2, 3 and 128-word unloads with
       fresh and recurring numbers and gaps of zero and one slot; a
       14,000-slot in-order stream in which the checker arms, refuses a
       second Start, stops, drains, clears and arms again.
     - R1, R2, R15, R19, R25, R31, R33
   * - ``test=bins``
     - One, two and four failing domains on two and four-word unloads,
       the dropped count against the model, recurring pattern numbers in
       every domain, a second Start, Stop in two-word traffic, bin
       saturation.
     - R14, R24
   * - ``test=log +then=log_lost``
     - Records and stamps, a full log, log reads while armed, Start during
       traffic, a slip, an extra and a missing response word. Then, from a
       fresh reset, ``test=log_lost``: 255, 256 and 257 events, the 256th
       and 257th misaligned or failing, traffic while idle, an AXI reset
       that leaves ``LOG_LOST`` set, Start and a core reset that clear it,
       a 257th event while draining (Stop timed over up to eight tries so
       that the event is among the last armed slots) and a failing slot
       just after the Stop cut, which must not set it.
     - R12, R19, R30, R40
   * - ``test=round_trip``
     - Round trips 4, 120 and 61, refused values 0, 3, 121, 127, 0x104 and
       0x80000010 (legal in bits 6:0 alone), fails on
       the first and last word.
     - R13, R29
   * - ``test=control +then=overrun``
     - Every access rule, write before read, Stop then reads in the same
       and the next cycle, reads during the clear, Start refused while
       clearing, armed and draining, Stop during the clear, a gapless odd
       stream, which counts exactly. The Start during the drain is raised
       as soon as Stop is answered. It must get SLVERR, the drain must run
       on to idle, every figure of the run must still match the model, and
       a later Start from idle must clear and arm. Then ``test=overrun``:
       streams that must set ``OVERRUN`` (a word repeated, a word skipped,
       4 then 2, 127 then 1), neighbours that must not (word 0 after an
       even word, word 0 twice, 0 then 2, one-slot gaps, a misaligned slot
       between 1 and 3) with their counters read back, and a Start that
       clears the flag.
     - R4, R15, R23, R26, R34, R35
   * - ``test=reset_phase``
     - Every access type with the core reset released on both phases of
       ``clk_axi``, back-to-back reads.
     - R3
   * - ``test=axi_reset``
     - An AXI reset alone in mid-traffic, and one that abandons a log read
       waiting in the core.
     - R5, R22
   * - ``test=reset_sweep +seed=1``, ``+seed=2``
     - Each reset alone and both together at the minimum length, in each
       cycle of a counter read and of a register write, with an access in
       the first cycle after the reset.
     - R6, R21, R27, R28
   * - ``test=reset_edge``
     - A core reset just before a handshake edge, during the clear, during
       traffic with write-backs pending.
     - R6, R21
   * - ``test=random +seed=3``
     - Random traffic against the model.
     - 

An assertion in the bench checks one response for each accepted request,
in acceptance order, and that READY is constant between edges.

The bench also holds a second copy of ``cmp_part``, outside the design,
and drives it at its own ports, because the top's ports show neither
``cnt_busy`` nor the summary outputs edge by edge. In ``test=counters`` it
checks ``cnt_busy``, ``sum_valid``, ``sum_error``, ``sum_overrun``, the
summaries and ``cnt_rvalid`` at every edge against the partition port
table, for a clear alone, a lone compared slot in each bank, misaligned
slots of both kinds, a slot that is not armed, armed cycles with neither
valid, a one-word unload followed by gapless two-word unloads, and an odd
unload straight into a two-word one followed by a clear. It then works
the unload rules: word 0 alone, with ``cnt_busy`` falling at edge 5 and a
read in the first low cycle; gapless one-word unloads; gapless 3 and
5-word unloads with one-word ones between; out-of-order streams that set
no flag; pairs of nonzero words of one parity that must set
``sum_overrun`` and neighbours that must not; three such words in a row
and a clear after them. After each step the counters are read back. The
port table does not state when the last write of three overrunning slots
lands, so ``cnt_busy`` is not judged there. In the other runs the copy is
only reset.

The sign-off bench allows twelve runs, and release 1.3 had twelve, so the
two new tests run after ``test=counters`` and ``test=control`` in the same
runs (``+then=NAME``, from a fresh reset). Two expectations of the older
tests changed with the unload rules, and their stimulus stayed. In the
partition copy, the stream 0, 1, 2, 0, 1 expected ``sum_overrun`` at edge
15 for word 0 after word 2, and now expects it low, because word 0 never
sets it. In ``test=control``, 20 gapless 3-word unloads expected
``STATUS`` 0xa0 with ``OVERRUN`` set and read no counters. They now
expect 0x80, and every counter of words 0 to 2 and 32 random ones are
read back against the model.

Release 1.4 built these tests as a patch to the bench of release 1.3,
and its sign-off showed that bench failing on release 1.3's RTL in exactly
the two runs that hold them, 200 errors each (runs 23 and 24). Release 1.5
folds the change into ``tb/`` and ``rtl/``: the bench is the locked
release 1.4 bench, byte for byte, and that check, which served the patch
alone, is gone with it.

Every read of ``STATUS`` checks ``LOG_LOST`` against the model, and that it
is never 1 while ``LOG_FULL`` is 0; while clearing every bit but the state
must be 0, and while the bench waits for idle after Stop neither
``LOG_FULL`` nor ``LOG_LOST`` may fall. ``test=log_lost`` runs behind
``test=log`` because the bench is at its twelve runs. ``make bench-faults``
runs the bench on release 1.5's RTL (``git archive`` of ``c864762``),
where it must fail in every run that reaches the boundary and on
``LOG_LOST`` alone (eight runs), and on nine planted changes of the new
logic, each of which must fail: never set, set without the 256 condition,
set at 128, not cleared at Start, not cleared by the core reset, read at
bit 7, not read, set by clean words, and misaligned slots ignored.

Mutants
-------

For release 1.6 the top's draw catches 27 of 30 mutants and 20 of 20 in
control logic, with one more proved equal and one set aside, and coverage
of the top's RTL is 540 of 540 lines and 168 of 170 branches (run 34). No
drawn mutant lies in the new lines, so the nine planted changes above stand
for them. Every new line and branch is reached: the clear of ``log_lost``,
its set and the set's other arm, and the ``STATUS`` read of bit 8. The two
branches that are not reached are the saturation branches of release 1.5.
The partition's RTL and bench are unchanged.

Release 1.7.1 (run 40) has release 1.6's RTL and the locked bench, and its
draws give the same figures: at the partition 29 of 30 and 16 of 20 in
control logic, 142 of 142 lines and 40 of 40 branches; at the top 27 of 30
and 20 of 20, 540 of 540 lines and 168 of 170 branches, at both grades.

For release 1.5 sign-off's mutant check catches 29 of 30 drawn mutants at
the partition and 16 of 20 in its control logic, with one more mutant
proved equal and replaced, and coverage is 142 of 142 lines and 40 of 40
branches (run 30), as in release 1.4 (run 24), whose RTL and bench release
1.5 folds into the sources unchanged. At the top it catches 27 of 30 and 20
of 20 in control logic, with one more control mutant proved equal and one
set aside by the check's rule, and coverage is 534 of 534 lines and 165 of
167 branches (run 30), as in release 1.4. The survivors are those of release 1.3 that the draw still
reaches: at the top the same three, at the partition the odd bank's
address bit, the two write-back terms under ``port_busy``, the alignment
buffer's write pointer and ``writeback_valid`` out of reset. Release 1.3
caught 27 and 28 of 30, and 20 and 16 of 20 (run 22). The surviving
mutants below were each traced through the RTL. No sequence that the
specification allows at the top's ports or at the partition's own ports
shows them, so they are listed here and no test can be added for them.
The write-back terms are now reached only by streams that set
``OVERRUN``, since in-order streams leave the even bank's write-back
register unused.

Every mutant that the draws put into the changed logic of release 1.4 is
caught or proved equal. In the default draws these are the ``overrun_q``
terms (stuck at 1 and at 0, the parity compare stuck at 1), bits 1 and 7
of the held source (``held_count`` and its select), the word-0 gate's test
pin, ``zero_update`` in the odd bank's update, and at the top
``fail_word == 0`` in ``zero_load`` stuck and inverted. Two further
draws of the partition (``--seed 2`` and ``--seed 3``) added mutants in
``zero_count``, ``select_zero``, ``zero_read``, ``zero_update`` and the
new ``OVERRUN`` terms, all caught or proved equal. These draws first
showed two gaps, both closed since: the partition copy drove no armed
cycle without a valid (``slot_valid`` stuck to ``cmp_armed_q``), and once
word 0 had left the even bank no test saturated an even-bank word (a read
bit forced to 0), which the saturation of words 0 to 4 now covers.
Coverage of the partition's RTL is 142 of 142 lines and 40 of 40
branches, the word-0 register's included.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no legal sequence shows it
   * - top
     - ``u_part2.reset_n`` inverted in the logic of ``sum_valid``
     - The four partitions' ``sum_valid`` are equal in every cycle and
       reach the top through an OR. A core reset of the minimum length
       holds the top's status in reset until the one extra slot has
       passed.
   * - top
     - ``wait_op`` stuck at 1 in ``take & wait_op``
     - It sets ``working`` for one cycle after a register request is
       taken, while the request level is still high, and the slave has
       already taken the answer by the time it matters.
   * - top
     - ``stamp_running`` stuck at 0
     - The stamp then counts armed cycles only. Every record is written in
       an armed cycle, and the armed cycles between two Starts form one
       unbroken stretch.
   * - partition
     - ``fail_valid`` (``compare_q`` as synthesis reads it) stuck at 1 at
       the enable of the update registers' clock gate
     - The update registers then load in every cycle. Their word and
       counts are read only while ``update_valid`` is set, which is
       ``fail_valid`` of the cycle before, when the gate opens anyway.
       Otherwise the word only steers the idle bank's address pins.
   * - partition
     - Address bit 0 of the odd bank's port inverted
     - Every read and write of the bank outside the clear is inverted
       alike, so the bank holds the same words at swapped addresses.
   * - partition
     - ``port_busy`` stuck at 0, and ``writeback_valid & port_busy`` stuck
       at 0
     - Both act only in a cycle in which a bank's write-back register
       holds an update and the bank's port is taken by a slot read, a
       counter read or a clear. While an update is held, ``cnt_busy`` is
       high, and the partition port table allows counter reads and clears
       only while it is low. The register is loaded only when a slot reads
       the bank, so a second slot read of the bank in the next cycle means
       two compared slots of the same bank in consecutive cycles, which is
       an overrun. ``sum_overrun`` and ``STATUS.OVERRUN`` are then set
       alike, and only the counts differ, which are not exact from that
       slot on.
   * - partition
     - Bit 5 of the alignment buffer's write pointer set in its reset value
       (the pointer starts at 32)
     - The read pointer is counted from the write pointer less the round
       trip, so the buffer reads the same words at addresses moved by 32.
       Every word that is compared was written after reset, a round trip
       before it is read, and the memory is not cleared by reset either
       way.
   * - partition
     - ``writeback_valid`` kept out of reset
     - It clears itself within two cycles of reset, and the only effect is
       a counter write during reset, before the Start that clears them.
   * - partition
     - Bit 5 of the alignment write pointer's reset value inverted
     - The read pointer follows the write pointer, and every compared
       entry is written after the reset, since Start's clear outlasts the
       longest round trip.

Two mutants that survived earlier runs are now caught by the partition
copy in ``test=counters``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - What catches it
   * - partition
     - ``counter_pending | slot_valid`` stuck at 0 in ``cnt_busy``
     - ``cnt_busy`` stays low through a clear, and rises at edge 3 for a
       slot instead of edge 2.
   * - partition
     - ``writeback_valid[1]`` inverted in the load of the write-back
       register
     - After a lone compared slot in the odd bank, ``cnt_busy`` is still
       high at edge 5.

Coverage at both levels reaches the 90% bar of lines and branches. The
partition's survivor ``fail_valid`` stuck at 1 at the update gate's enable
was not drawn in release 1.4.

Equivalence
-----------

The netlists of the layout are proved equal to the RTL by the equivalence
checker, against a reference that synthesis writes from the RTL, with the
level's synthesis stages as hints. ``make equivalence`` runs in CI, and the
proofs of the final netlists and their fault runs are part of
``make signoff``.

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist
     - Reference
     - Clocks
     - Compare points
   * - ``make equivalence``
     - The partition's stitched netlist
     - The partition's RTL
     - ``clk_core``
     - 2,865, among them the 149 outputs and 2,704 pins of the twelve
       memory macros
   * - ``make cmp_part-equivalence``
     - The partition's final netlist
     - The partition's RTL
     - ``clk_core``
     - The same 2,865
   * - ``make cmp_top-equivalence``
     - The top's final netlist
     - The top's RTL, with ``cmp_part`` as a black box
     - ``clk_core`` and ``clk_axi``
     - 2,299, among them the 42 outputs and 1,816 pins of the four
       partitions and two macros

Every proof holds ``scan_en`` at 0 and takes ``scan_out`` off both designs.
The macros, and at the top the four partitions, are compared at their pins,
and the partition's logic is proved by its own proof. Registers are not
paired one to one. A proof shows that the netlist, from any state it powers
up in, gives the same values at the compare points as the RTL from some state
of its own, for every sequence of inputs. Taps, fillers and decaps are taken
out of a copy of the final netlist before the proof, and any other cell that
the checker would have to drop stops it. Hold and repair buffers are proved
like every other cell.

At the top the checker's guard against pulses on clocks and resets and
against clock crossings (``control_rule``) is turned off, because with two
clocks it leaves the proof undecided. Glitches on clocks and resets and the
crossings between ``clk_core`` and ``clk_axi`` are therefore not checked by
the proof.

A proof passes only when the checker finds the designs equal. A difference,
a point that the checker cannot decide and a run without an answer within
900 s each fail the step, which then prints the points that the checker
names.

Each fault run writes a copy of the final netlist in which one AND gate is
an OR of the same drive, the one nearest to the data pin of a named register,
and passes only when the proof of that copy finds a difference. The figures
below were taken on the final netlists of run 22, with four threads. Run time
is that of the whole step, and memory the peak that the checker reports.

.. list-table::
   :header-rows: 1

   * - Command
     - Planted fault
     - Result
     - Run time
     - Memory
   * - ``make cmp_part-equivalence``
     - None
     - Equal
     - 4 s
     - 494 MB
   * - ``make cmp_top-equivalence``
     - None
     - Equal
     - 12 s
     - 614 MB
   * - ``make cmp_part-equivalence-faults``
     - ``AND3x1`` ahead of ``fail_q[0]`` made ``OR3x1``
     - Differs at ``sum_count[0]`` in frame 4
     - 13 s
     - 566 MB
   * - ``make cmp_top-equivalence-faults``
     - ``AND5x1`` ahead of ``u_summary_input.fail_flag`` made ``OR5x1``
     - Differs at ``fail_flag`` in frame 9
     - 53 s
     - 691 MB

Release 1.5's final netlists hold the spare cells (Brackley-CMP plan,
section Spare cells). Their outputs drive nothing, so no compare point sees
them. In run 30 the partition's proof was equal in 4.6 s (518 MB) and its
planted fault differed in 14.3 s, the top's proof was equal in 11.1 s and
its planted fault differed in 52.7 s, and sign-off's own check proved all
4,853 registers, 149 outputs and 2,704 macro inputs of the partition.

The sign-off command runs an equivalence check of its own at the top. In
run 18 its report notes "not a full proof: 205 of 18481 compare points rest
on 20000 random cycles (u_domain_split.result_count[13],
u_domain_split.result_count[14], u_domain_split.result_count[15] and 202
more)". Its 18,481 points are the 42 outputs, the next state, clock and
reset of each of the 5,541 registers, and 1,816 macro inputs, and the 205
are next states of registers. The project's proof of the top decides none of
these 205 points as such, since it does not pair registers. It decides the 42
outputs and the 1,816 pins of the partitions and macros, so a difference in
the next state of one of those registers fails it once it reaches an output
or such a pin with ``scan_en`` at 0. In runs 20 and 22 the sign-off check
proved all 18,481 points of the top's final netlist, with no note of random
cycles. In a trial on the final netlist of run 18, the project's proof
failed in 555 s on a copy with an AND gate ahead of
``u_domain_split.result_count[0]`` made an OR, with a difference at a data
pin of the event log's memory in frame 1,354.

The following rest on simulation rather than proof:

* Scan shift, which the scan shift simulation checks on the stitched and on
  the final netlists of both levels.
* Unknown values after reset, which the four-state check looks for on the
  stitched netlists.
* Glitches on clocks and resets and the clock crossings at the top. The
  sign-off command's crossing check looks at structure alone, and leaves
  Gray coding, pulse widths and the stability of crossing data to the
  testbench, which sign-off also runs on the final netlists.
* The memories themselves, which the simulations run from behavioural
  models.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Seen to fail on
   * - Scan shift simulation of every chain, at both levels, on the
       stitched netlists
     - ``make scan-sim``
     - a skipped flop, a flop moved to another chain, a tied SI
   * - Scan shift simulation of every chain, at both levels, on the final
       netlists with their clock trees, clock gates and hold buffers
     - ``make scan-sim-final``
     - ``make scan-sim-final-faults``: a tied SI in the partition and in the
       top's ``clk_axi`` chain, a clock gate held shut, two swapped links
       and an undriven scan output
   * - Four-state check: no control output unknown after reset, with
       ``clk_axi`` rising at every second rising edge of ``clk_core``
     - ``make xcheck``
     - ``make xcheck-faults``: a read valid register never reset
   * - Floorplan and scan targets of both placed levels, every spare flop
       on no chain
     - ``make check-floorplan``
     - ``make check-floorplan-faults``: eight planted faults, one a chained
       flop renamed as a spare flop
   * - Flat timing across both levels and all four instances, at each
       grade
     - ``make flat-timing``
     - a hold miss in the first top layout (run 09), and hold misses at the
       top's scan outputs (run 13)
   * - Every partition pin of the four instances against the partition's
       second budgets of each grade, in flat timing (keys ``boundary`` and
       ``boundary_g900``)
     - ``make flat-timing``
     - ``make flat-timing-faults``: a late pattern pin, an unparsed line and
       a pending row with nothing under it, and the nine misses of the
       run 18 layout (run 19)
   * - Clock tables of flat timing (each instance's mean clock arrival
       against its partners', ``clk_axi`` against its ``clk_core`` partners,
       the reference pins); the final layout's reference times against
       the flow's boundary margins, and the flow's clock arrival against
       sign-off's at every register and partition clock pin (within 3 ps)
       (since release 1.8, run 41)
     - ``make clock-check``
     - ``make clock-check-faults``: flat timing's reference at SS moved 5 ps
       past ``partition_max_margin``, one register 5 ps apart from the run
       on sign-off's parasitics, and an unparsed line; release 1.7.1's own
       tables, on the flow's old extraction, fail the correlation (15.8 ps)
       and two margins (run 41)
   * - Hold buffers of both levels, each counted in exactly one class (at
       the partition, a buffer on a flop's output ahead of the split into
       its functional loads and the next scan input in a class of its own,
       since run 40)
     - ``make hold-classes``
     - ``make hold-classes-faults``: a buffer in no class at either level,
       and one ending at a memory input and a shift path at the partition
   * - The partition's timing views of each grade and its abstract against
       its routed layout
     - ``make view-check``
     - ``make view-check-faults``: a scaled output arc, a scaled hold check,
       a moved pin and a missing obstruction

   * - The top's supply straps clear of the crossing slices' tracks and of
       the ends of the partition's supply pin pieces
     - the top's grid script, in ``make cmp_top-floorplan``
     - the column straps moved onto the crossing tracks, and the trial
       abstract whose pieces end between the vias (run 17)
   * - The partition's final netlist equal to its RTL
     - ``make cmp_part-equivalence``
     - ``make cmp_part-equivalence-faults``: an AND gate ahead of
       ``fail_q[0]`` made an OR
   * - The top's final netlist equal to its RTL, with the partition as a
       black box
     - ``make cmp_top-equivalence``
     - ``make cmp_top-equivalence-faults``: an AND gate ahead of the fail
       flag made an OR
   * - Spare cells of both levels: every group whole, every input on its
       group's tie net or a flop's clock on the tree, every output open, at
       least 1% of the placed standard cells; counted by kind and region,
       with the distance from logic to a group. At the top, every spare
       that the ECO used wired as its list says, counted used and free by
       kind and group
     - ``make spares``
     - ``make spares-faults``: a removed spare ``NAND2x1`` and a spare
       ``NOR2x1`` input taken off its tie net, at each level
   * - SLVT share of each level and of the chip with its four partitions,
       and no M7 wire in the PLL keep-out
     - ``make check-targets``
     - ``make check-targets-faults``: a netlist with every cell SLVT, and a
       DEF with an M7 wire in the keep-out
   * - The bench against release 1.5's RTL and planted changes of the
       ``LOG_LOST`` logic
     - ``make bench-faults``
     - release 1.5's RTL itself, and the nine planted changes

The flush of the final netlists runs on a copy of the cell models in which
every register's output is delayed by 10 ps. With timing off, the clock
reaches a flop behind buffers and a clock gate some delta cycles after the
flops nearer the root, and such a flop could take its neighbour's new value.
The clock gates keep the kit's model, whose latch holds the clock off when
neither enable is set. A level passes only when every chain of its reports
passes at its reported length.

Not covered
-----------

* Counter widths other than 8, since the bench may not override the
  package. A trial synthesis at 6 and 7 bits was made (run 01).
* Wrap of the stamps (2^27 cycles) and of ``WORDS`` (2^32 slots), and
  saturation of ``BIN_DROPS``.
* Counters after a slot that sets ``OVERRUN``: the bench checks none of
  them until the next Start, since the specification leaves them open.
* ``test=random +seed=3`` can draw streams that overrun, but with its seed
  it sets no ``OVERRUN`` on either release. The flag is covered by
  ``test=overrun`` and the partition copy.
* Scan capture (only shift is simulated).
* A flop of the other clock in a chain, since the flush drives ``clk_core``
  and ``clk_axi`` from one shift clock.
