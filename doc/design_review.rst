Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and got only the requirements and the
plan. They worked concrete cases through it and reported the faults that
they could show. The plan was then fixed. The changes that the plan made
later (configuration kept in the core, the core reset synchronized in the
``clk_axi`` domain first, the armed bit, the bin clear at Start, the
counter bank rules) were reviewed again in the same way, against the
requirements, the plan and the interface specification. The word-0
register of release 1.4 was reviewed against the requirements and the
changed plan alone (rows R31 to R35). The streams worked through it (one-word,
1-1-2-1-3, gapless 3 and 5-word, two-word, a 128-word unload followed by a
1 and a 3-word one, one-slot gaps, saturation, a read of word 0 after its
last update) count exactly, and ``OVERRUN`` is set exactly by the stated
case. Rows R36 to R39 are the findings of a review of release 1.4, read
from what had landed, which release 1.5 answers. Rows R40 to R47 are the
findings and demands of a review of release 1.5, which release 1.6 answers
with a metal-only change at the top. Rows G1 to G3 are the findings of a
review of the plan for the 900 ps grade, made before its limits were
locked, and rows R48 to R55 the demands of release 1.7, which signs one
layout off at both grades. Row R56 is a finding of runs 39 and 40, which
release 1.7.1 answers in part. Rows C1 to C5 are the findings of a review of
the plan for release 1.8 (the two levels' clocks kept in the same relation
at SS and FF, the flow's boundary margins measured, the hold padding
recovered), made before it was issued, and rows R57 to R63 the points of
that plan.

Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their
plus-argument (``test=NAME``). A row whose cover is a layout run names the
run record in ``runs/``, or says that the run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-word unloads: word 0 of the next pattern is read while the
       update of the previous word 0 is still pending, so a flop that
       fails in every pattern ends at 1.
     - serious
     - A read of a pending word counts as a read of its bank. The pending
       value moves into the bank's write-back register, the increment
       reads it there, and it is written later.
     - bench ``test=counters``
   * - R2
     - A register stage on the paths of one column only: a word that
       fails in two columns is seen by the top in two cycles, giving
       wrong bins and two log records.
     - serious
     - Every partition has the same register stages on every path. The
       top has one stage per partition on both sides.
     - bench ``test=counters`` (one word failing in all four partitions);
       flat timing, runs 10 and 16, with each instance's boundary slack
   * - R3
     - A one-cycle pulse between ``clk_axi`` and ``clk_core`` is lost or
       seen twice, depending on the phase left by the reset.
     - serious
     - Four-phase request and acknowledge levels, each seen once.
     - bench ``test=reset_phase`` (both reset phases, back-to-back reads, one
       response per accepted request)
   * - R4
     - Stop followed at once by a bin or counter read meets the updates
       still in flight. Reads during the clear are accepted.
     - serious
     - States idle, clearing, armed and draining. Memory reads and
       configuration writes are refused outside idle.
     - bench ``test=control``
   * - R5
     - An AXI reset in mid-test returns the round trip and map to their
       reset values under a running test.
     - serious
     - The configuration is kept in the core, written only in idle and
       reset only by the core reset.
     - bench ``test=axi_reset``
   * - R6
     - A handshake completes at the edge at which the slave enters reset.
       A counter read accepted before a core reset hangs the bus.
     - serious
     - READY is a register gated by the synchronized reset states. A core
       reset ends every accepted core transfer not yet answered with SLVERR, and sets
       a sticky bit in the ``clk_axi`` domain.
     - bench ``test=reset_sweep``, ``test=reset_edge``
   * - R7
     - Partition M6 straps joined to parallel top M8 straps give an M7
       bar across every track.
     - serious
     - Vertical M7 straps over the partitions join M6 to M8: wide straps
       outside the crossing bus columns, narrow ones between the slices'
       tracks inside them.
     - top grid and routing checks of the whole sign-off, run 16; the grid
       script's own check of strap clearance, seen to fail in run 13
   * - R8
     - Top IR drop with one feed point per bump exceeds its 2% share.
     - serious
     - Bumps at 50 um or less per rail, each given as its pad footprint.
       Partition M6 straps at 25 um or less.
     - sign-off IR of the partition, runs 08 and 16 (0.51%); sign-off IR
       of the top with each bump's 16 um footprint as its supply pin, 80
       a rail, and the partitions' current (run 17: 1.35% VDD, 1.55% VSS)
   * - R9
     - A square partition fits two counter pairs per row only with
       channels too dense to route.
     - serious
     - Partition width set by the macro rows, height by utilization. The
       west column stands on the keep-out.
     - partition placement and floorplan check, runs 02 and 04
   * - R10
     - Hold at the macros' inputs at FF needs thousands of buffers.
     - serious
     - The macros' clock pins are on an early branch of the tree.
     - partition clock tree, run 05: 1,872 hold buffers, 2,372 after the
       grid and ECO changes of runs 08 and 09; none ahead of a memory pin
       in the released layout, whose partition holds 840 hold buffers in
       all (``make hold-classes``, run 22)
   * - R11
     - Boundary budgets summed to the whole period with nothing for OCV.
     - serious
     - First budgets keep 50 ps of margin, and every port group has a
       maximum and a minimum.
     - partition signed off against the first budgets (run 09), flat
       timing by instance and port group (run 13), second budgets derived
       from it once, the partition signed off with them and flat timing
       closed again (runs 14 and 16); every pin of the four instances held
       to the second budgets in flat timing, and the top's layout held to
       them at the partition pins (runs 19 and 20)
   * - R12
     - A word with only one of the two valids is compared against stale
       data, silently.
     - moderate
     - Compare only with both valids. One valid alone, while armed, sets
       the alignment error and writes a record.
     - bench ``test=log``
   * - R13
     - A round trip of 0 or 1 is accepted, and is the reset value.
     - moderate
     - Writes outside 4 to 120 get SLVERR. The reset value is 16.
     - bench ``test=round_trip``
   * - R14
     - Short unloads and Stop overflow the bin queue.
     - moderate
     - 8-entry queue, seen map, dropped count, exact bounds in the
       specification.
     - bench ``test=bins``
   * - R15
     - Gapless odd unloads overload the even bank.
     - moderate
     - Release 1.3: even length or one idle slot, otherwise flagged.
       Release 1.4: word 0 is kept in a register of its own, so an odd
       unload of ``n`` words asks ``n - 1`` accesses of the even bank in
       ``n`` cycles, and every in-order stream counts exactly.
     - bench ``test=counters +then=unloads``, ``test=control +then=overrun``
       (release 1.4; they fail on release 1.3's RTL, run 23)
   * - R16
     - A partition timing view written with ``scan_en`` held at 0 has no
       scan arcs.
     - moderate
     - Views are written with ``scan_en`` free.
     - flat timing in shift mode at SS and FF, runs 10 and 16, times the
       paths into every partition chain; ``make view-check`` holds the
       views to the routed partition
   * - R17
     - Sign-off fails driver and load on ports outside the locked entries.
     - moderate
     - A catch-all port entry gives every port a driver and a load.
     - sign-off early run at the top in both modes, in CI
   * - R18
     - An AXI port on a ``clk_core`` register has 70 ps.
     - moderate
     - Every AXI port is launched or captured by a ``clk_axi`` register.
     - top port paths in func mode, sign-off slack at the top, runs 10
       and 16
   * - R19
     - The tag line's depth, the first failing flop, the full log and the
       6-bit packing were undefined.
     - moderate
     - The interface specification gives each.
     - bench ``test=round_trip``, ``test=counters``, ``test=log``
   * - R20
     - The locked cell figure is twice the estimate, so the size check
       passes three times the estimate.
     - moderate
     - No change to the lock. The first synthesis is compared with the
       estimates.
     - first synthesis of both levels (plan, section Sizes)
   * - R21
     - A core reset 0.5 ns before a ``clk_axi`` edge: READY gated
       asynchronously falls inside the slave but still reaches the master
       high, so the master counts a write that the slave never took.
     - serious
     - The core reset is synchronized in the ``clk_axi`` domain first.
       READY is a register output gated only by registers, and the core
       is reset only after the slave has lowered READY.
     - bench ``test=reset_edge``, ``test=reset_sweep``
   * - R22
     - An AXI reset alone while a log read waits in the core. The first
       read after the reset receives the abandoned read's data.
     - serious
     - Levels, not toggles. The core abandons a request whose level falls.
       The slave leaves reset waiting for the acknowledge to be low.
     - bench ``test=axi_reset``
   * - R23
     - Stop lowers ``cmp_valid`` while responses continue, so every later
       word is counted as misaligned and fills the log.
     - serious
     - An armed bit travels beside the ungated valid. Compare, alignment
       error and records are qualified by it.
     - bench ``test=control``
   * - R24
     - One seen bit per pattern cannot mark four bins fresh: a bin from
       the previous run is added to.
     - serious
     - Start writes zeros to all 2,048 bins. The seen bit only skips the
       read of a first result.
     - bench ``test=bins``
   * - R25
     - Odd unloads with no idle slot, one-word unloads included, lose
       counts, although the requirement asks forwarding to cover short
       unloads.
     - serious
     - Release 1.3 made no change and flagged such streams. Release 1.4
       keeps word 0 in its own register, which the increment reads in the
       cycle after its update, so one-word and odd gapless unloads count
       exactly. ``OVERRUN`` now flags only nonzero words of one parity in
       consecutive compared slots, which an in-order stream never has.
     - bench ``test=counters +then=unloads`` (gapless one-word, 3, 5 and
       125-word unloads, mixes of 1, 2, 3 and 128 words, saturation),
       ``test=control +then=overrun``; run 23
   * - R26
     - OVERRUN was defined on consecutive compared slots, which also
       flags a legal stream with one idle slot.
     - minor
     - Defined on compared slots in consecutive cycles, and in release 1.4
       on nonzero words of one parity only.
     - bench ``test=control +then=overrun``
   * - R27
     - Requests that meet the end of draining or clearing, an acknowledge
       that meets a core reset, an abandoned write and a sticky bit set
       and cleared at once had no stated outcome.
     - minor
     - The interface specification states each.
     - bench ``test=reset_sweep``
   * - R28
     - The reset edge counts left out the metastable case.
     - minor
     - Corrected, and the minimum lengths derived from what must overlap.
     - bench ``test=reset_sweep`` at the minimum length
   * - R29
     - A round-trip write of ``0x84`` is 4 in bits 6:0 but 132 as a
       value.
     - minor
     - The whole 32-bit value is checked.
     - bench ``test=round_trip``
   * - R30
     - A log record beyond ``LOG_COUNT`` read back an earlier run's data.
     - minor
     - Records at ``LOG_COUNT`` or above read as zero.
     - bench ``test=log``
   * - R31
     - A gapless one-word stream whose pattern number changes every cycle
       offers a result in every cycle, twice the rate that an idle slot
       between unloads allowed, so the bin queue drops results that it did
       not drop before, while the unload rules say that every in-order
       stream counts exactly.
     - moderate
     - The unload rules claim exact counts for the fail counters only.
       The bins keep the queue rules, and the specification states what
       they hold for one-word streams.
     - bench ``test=unloads`` (one-word streams, fresh and recurring,
       ``BIN_DROPS`` against the model)
   * - R32
     - The word-0 register adds 1,024 end points to the one-cycle counter
       loop, with a clear gate ahead of it and a clock tree added as an
       ECO, whose skew falls straight into the loop.
     - moderate
     - No change. The word-0 register shares the held input of the
       multiplexer, so the memory's read data passes no wider
       multiplexer, and sign-off times the loop. Its worst setup slack is
       named in run 23.
     - sign-off slack and flat timing, runs 23 and 24
   * - R33
     - A clear followed at once by compared slots: the 64 row writes of
       the clear meet the slots' reads and writes.
     - moderate
     - No change. The partition port table keeps ``cmp_armed`` low from
       the cycle before a clear until its end, and the top arms only when
       clearing has ended, so no slot is compared during a clear.
     - bench ``test=control`` (Start during traffic), ``test=unloads``
       (Start with its clear in a running stream)
   * - R34
     - An out-of-order stream (words 5, 1, 3, 1) can write one word's
       counters into another word of the bank, not only lose counts.
     - minor
     - The specification says that after ``OVERRUN`` any counter of that
       bank may be wrong.
     - bench ``test=overrun`` (a flagged run, then a Start that clears it)
   * - R35
     - Out-of-order streams that set no ``OVERRUN`` (0, 2, 1) had no
       stated outcome.
     - minor
     - The specification states that a stream in which no slot sets
       ``OVERRUN`` counts exactly, in order or not. The review showed that
       no update is then lost.
     - bench ``test=overrun`` and the partition copy (out-of-order streams
       without a flag, counters read back)
   * - R36
     - Release 1.4's function is not in the sources: ``rtl/`` and ``tb/``
       read as release 1.3, release 1.4 is two patches applied to a copy
       under ``build/``, and ``make handoff`` writes release 1.3's views, so
       a reader of the hand-off takes the wrong RTL.
     - major
     - The patches are folded into ``rtl/`` and ``tb/`` and removed
       (release 1.5). ``tb/`` equals the locked release 1.4 bench, and
       ``make handoff`` writes the released views with the RTL that they
       were built from.
     - sign-off lock, bench, mutants, coverage, rtl and equiv checks at both
       levels, run 30
   * - R37
     - Release 1.4 is signed off under the level names ``cmp_part_eco`` and
       ``cmp_top_eco``, while the hand-off, the limits and the specification
       name ``cmp_part`` and ``cmp_top``, whose rows in ``runs/signoff.csv``
       are still release 1.3's.
     - moderate
     - The sign-off levels are ``cmp_part`` and ``cmp_top`` again, and the
       configurations and make targets that served only release 1.4's ECO
       are gone.
     - SIGNOFF PASS of ``cmp_part`` and ``cmp_top`` with ``--record``,
       run 30
   * - R38
     - The partition carries the ECO's marks: its routes moved 46 of the
       186 start clock nets, the 1,025 word-0 registers aim 15 ps early by a
       setting that holds the mean and not each net, and the new flops sit
       in one run of 256 per chain.
     - moderate
     - Both levels are built again by the full flow on release 1.4's
       floorplan, pins, outline and constraints. The word-0 registers are
       on the ordinary clock tree with no aim, and the chains are stitched
       again by place and clock gate.
     - run 30: sign-off slack and clocks, flat timing, the floorplan
       check's chain balance (1,213 to 1,214 flops)
   * - R39
     - Neither level carries spare cells, so the next late fix needs new
       base layers at both levels, and at the top a whole new layout.
     - moderate
     - Spare groups are designed into both levels (Brackley-CMP plan,
       section Spare cells).
     - ``make spares`` and ``make spares-faults``, sign-off equiv with the
       spares present, run 30
   * - R40
     - The event log stops at 256 records and ``LOG_FULL`` says only that
       256 are held, so software cannot tell a run with exactly 256 events
       from one that lost events; the bin queue has ``BIN_DROPS`` for that
       question, the event log nothing.
     - major
     - ``STATUS.LOG_LOST`` (bit 8), sticky: set by an event that finds 256
       records held, cleared at Start and by the core reset, not by the AXI
       reset (interface specification, sections Event log and STATUS).
     - ``test=log +then=log_lost`` (255, 256 and 257 events, misaligned
       events, a 257th while draining, Start, core reset and AXI reset);
       the bench fails on release 1.5's RTL in eight runs, all on
       ``LOG_LOST``, and catches nine planted changes of the new logic
       (``make bench-faults``), run 34
   * - R41
     - The spares of release 1.5 have never built a fix, so the spare plan
       is counted on before it is shown to work.
     - moderate
     - Release 1.6 builds ``LOG_LOST`` at the top from the spares alone,
       by metal and via changes on release 1.5's routed top.
     - sign-off frozen check (cells added, removed and moved 0), equiv and
       rtl with the unused spares present, run 34
   * - R42
     - The start of the change must be release 1.5 itself, not a patch of
       it or a build of the current RTL.
     - moderate
     - ``make start`` builds release 1.5 from its own commit
       (``git archive`` of ``c864762``) in the build folder, and the
       partition of the release commit is compared with release 1.5's.
     - ``make part-unchanged`` (DEF, netlist, GDS and abstract equal, GDS
       dates aside) and its planted faults, run 34
   * - R43
     - A patch by hand is neither repeatable nor reviewable.
     - moderate
     - The routed netlist and the resynthesized RTL are compared by
       simulation, each changed register's difference is found over its
       smallest support, synthesized onto the spare kinds alone and
       assigned to the nearest free spares by script (``flow/eco/``).
     - equivalence of the final netlist with the RTL (``make
       cmp_top-equivalence``) and sign-off equiv and rtl, run 34
   * - R44
     - A new flop off the chains loses full scan.
     - moderate
     - The spare flop joins chain 16 by metal between two neighbours, whose
       scan link nets carry no wire above M4.
     - ``make scan-sim-final`` (chain 16 of 909 flops) and its planted
       breaks, run 34
   * - R45
     - A metal-only change should touch as few masks as it can; the router
       moves neighbouring wires and trunks.
     - moderate
     - The changed nets are routed on M2 to M4 with every other net held
       as special wires of its own shapes, and nets with wires on M5 or
       above are left out of the patch by equal or complemented copies and
       by a point nearer the sources.
     - sign-off frozen check, ``layers`` M5 to M9 and V4 to V8 with no
       change; three earlier attempts in run 32
   * - R46
     - The change's timing on the flow's extraction alone can miss what
       sign-off reads, as it did by 20 ps at the top's far clock pins.
     - moderate
     - The ECO times the new ends on sign-off's parasitics of the start
       with the flow's for the changed nets, and mends hold with spare
       buffers only where that misses 5 ps.
     - ``make eco-paths`` (setup and hold of every new end, both modes, SS
       and FF, on the flow's and on sign-off's parasitics of the final
       top), sign-off slack, run 34
   * - R47
     - The spare script checks only free spares, so a used spare left tied
       or wired otherwise than the ECO meant would pass.
     - minor
     - ``make spares`` reads the ECO's list, checks every used spare's pins
       against it in the DEF and the netlist, and counts used and free
       spares by kind and group.
     - ``make spares-faults`` with the planted fault ``used_tied``, run 34
   * - G1
     - External delays taken as a share of the period (pattern 495,
       responses 315, fail flag 450, AXI 810 ps) assume 35 to 90 ps less
       outside delay than the parts outside the pins have; the top's slice
       into ``u_part0`` goes to about -64 ps at 0.9 ns with 550 ps.
     - serious
     - The grade keeps the external delays in ps: 550, 350, 500 and 900.
       The pattern slice is the grade's first problem (Brackley-CMP plan,
       section The 900 ps grade).
     - flat timing of the grade at SS, the slice's slack per instance:
       runs 35, 36 and 40 (``make flat-timing``)
   * - G2
     - The grade's longest ``set_max_delay`` tightened to 0.9 ns would
       leave a reset-to-output path nothing with 900 ps of AXI output
       delay.
     - moderate
     - ``max_delay_ns`` stays 1.0 ns; the resets' bound in the top's
       constraints is 1,000 ps at both grades.
     - sign-off ``sdc`` check of ``cmp_top_g900``, runs 36 and 40
   * - G3
     - A rebudget that lowers a minimum after the partitions are clocked
       later passes at 0.9 ns and fails the 1.0 ns grade's boundary check
       (``u_part3``'s east inputs 10.1 ps early against +5 ps).
     - moderate
     - One minimum column for both grades, the 1.0 ns grade's second
       table's; the grade's tables set maximums only, and the later clock
       of the far row is paid for at the top by padding.
     - boundary check at both grades on the one layout, runs 36 and 40
   * - R48
     - The grade's limits and the bench must be the locked ones, and the
       bench must stay release 1.6's.
     - serious
     - The two limits files of the grade are copied from the lock; ``tb/``
       is unchanged.
     - sign-off ``lock`` at all four levels, runs 36 and 40
   * - R49
     - One layout must serve both grades, each signed off with its own
       constraints, limits, budgets and partition views, each top's levels
       check reading its own grade's partition run.
     - serious
     - ``make signoff`` signs the same GDS, DEF and netlists off as
       ``cmp_part``, ``cmp_top``, ``cmp_part_g900`` and ``cmp_top_g900``;
       the constraints take ``GRADE``; the views of each grade are written
       one corner a session.
     - runs 36 and 40 (all four SIGNOFF PASS at run 40)
   * - R50
     - The grade's budgets must follow the specification's method: first
       table from the floorplan, closure, flat timing, one rebudget, closure
       again, with both tables and the boundary before and after.
     - serious
     - Port budgets, section The 900 ps grade.
     - runs 35 (first table and flat before), 36 and 40 (after); on run
       40's layout one pattern figure outside the second table
       (``u_part2``, 677.7 ps) is pending
   * - R51
     - The 100 ps must come from paths read, in the order slice route and
       band, synthesis, Vt, sizing, with no latency change.
     - serious
     - Brackley-CMP plan, section The 900 ps grade; no RTL change.
     - runs 35 and 40, and the locked bench on the release RTL (sign-off
       bench), runs 36 and 40
   * - R52
     - The flow's extraction reads the top's far clock pins up to 20 ps
       earlier at FF than sign-off's (run 28); at 0.9 ns a hidden 20 ps
       decides closure.
     - moderate
     - Carried as margin, as before: the layout modes' extra hold and the
       ECO's hold uncertainty at the stage registers. The cause at the far
       clock pins was not found. Run 39 found one at the ports: the flow
       read the port delays before extraction, 5.5 ps off sign-off's
       reference at the top and 2.4 ps at the partition; since release
       1.7.1 the ECO and the final report read them again on the extracted
       wires.
     - sign-off hold at FF at all four levels, runs 36 and 40 (open item);
       run 39
   * - R53
     - SLVT only where a path needs it, then a leakage recovery on the
       routed database; the share at each level and over the chip at most
       35%.
     - moderate
     - The ECO gives SLVT by slack and gives LVT back where the slack
       allows (``flow/common/eco.tcl``).
     - ``make check-targets`` (per level and chip) and ``make
       slvt-pictures``, runs 36 and 40
   * - R54
     - Clocking the far row later moves flat timing's reference, the mean
       over all registers, later for every other input of the top.
     - moderate
     - The flow holds partition inputs 20 ps inside their maximum budgets,
       and the pattern tag's registers stand on an early branch.
     - flat timing at both grades, runs 36 and 40
   * - R55
     - The metal-only release 1.6 must stay buildable.
     - minor
     - It stands at commit ``e77a9d0`` with its make fragment and
       ``[frozen]`` configuration; the main line builds the full flow.
     - run 34 (release 1.6 at ``e77a9d0``)
   * - R56
     - The top's own sign-off reads the slices' hold from the top's
       registers, and flat timing from the mean over all registers, some
       22 ps later at FF; padding for the first costs the second's setup at
       SS, about 1.7 ps for each ps at FF.
     - serious
     - The top's ECO trades padded paths' hold buffers for faster masters
       and merges pairs where the hold margin allows, and reads the
       partitions' budgets once for each step. Flat setup at 900 ps closes
       (+8.2 ps); ``u_part2``'s pattern slices stay 2.7 ps outside the
       second table and are pending.
     - flat timing and the boundary check at both grades, run 40
   * - C1
     - The starting figures come from flat timing on the flow's parasitics,
       while sign-off extracts afresh and reads the far clock pins 10 to 20
       ps later at FF; a 5 ps clock target and a 2.7 ps boundary miss
       cannot be judged across two extractions.
     - serious
     - Every stage that times routed wires, flat timing and the boundary
       check read sign-off's own extraction (``flow/common/extract.tcl``);
       release 1.7.1 was measured on it first, and targets stated against
       it are taken from that measurement.
     - run 41 (release 1.7.1 on both extractions; the flow's SPEF of its
       DEF equal to sign-off's); ``make clock-check`` (correlation at every
       register and partition clock pin)
   * - C2
     - A symmetric bound on the SS-to-FF change of the mean offset misses
       the cause and forbids the cure; it could be met by moving the near
       row later at SS.
     - serious
     - The bound is signed, per instance: the lag at FF no more than the
       lag at SS plus 5 ps. Each partition's SS lead is set as in release
       1.7.1; the near row came 6 to 7 ps later against its partners,
       stated and kept for its pattern room.
     - runs 41 to 43, clock tables before and after; ``make clock-check``
       (targets)
   * - C3
     - Flat timing's reference is one register nearest the mean over all
       registers, not a mean; margins sized from group means come out
       short, and hold at FF on the fail flag and scan outputs fails.
     - serious
     - The clock table gives both reference pins, flat timing's and the
       top sign-off's, with early and late arrival; the margins are sized
       from them, and the top's ``clk_core`` inputs got their own (layout
       42 left its scan inputs 0.2 ps short at FF without it).
     - runs 41 to 43, flat timing at FF in both modes
   * - C4
     - ``clk_axi`` is matched at SS only, and the 12 ps margin between the
       clocks covers an untraced correlation error behind the control
       map's clock gates.
     - serious
     - The correlation covered the gated registers and ``clk_axi``'s tree:
       the old extraction clocked the ``clk_core`` registers 6.6 to 15.1 ps
       early and ``clk_axi``'s 1.9 to 3.0 ps, hence the margin, which went
       with the one extraction; ``clk_axi`` is held within 30 ps of its
       partners at SS and FF.
     - run 41 (stage-by-stage paths); ``make clock-check``; sign-off hold
       at FF between the clocks, run 43
   * - C5
     - Margins set from the layout at hand are release 1.7.1's, whose
       trees the plan changes; too small fails only at the final sign-off.
     - serious
     - Trial layout 41 set the margins before the build; ``make
       clock-check`` fails where a final figure exceeds the margin that the
       flow used, seen to fail on planted cases; a correlation error over
       3 ps fails it too.
     - runs 41 to 43; ``make clock-check-faults``
   * - R57
     - Release 1.8: the bench stays the locked release 1.6 bench, with
       every latency that it checks.
     - serious
     - ``tb/`` is the locked bench; ``signoff lock`` compares it.
     - sign-off ``lock`` and ``bench``, run 43
   * - R58
     - One extraction for every flat figure.
     - serious
     - As row C1.
     - run 41; ``make clock-check``
   * - R59
     - A clock table in flat timing, both modes, SS and FF.
     - serious
     - ``scripts/flat_timing/clock_table.tcl``, written by every flat run.
     - runs 41 to 43 (``build/flat_timing/*_clocks.txt``)
   * - R60
     - The flow's and sign-off's clock arrival compared stage by stage on
       far paths, the cause named and removed.
     - serious
     - Cause: the two extraction programs (segments and coupling on the
       long trunks); removed by extracting as sign-off does.
     - run 41
   * - R61
     - Balance at both corners by the trees' composition, not a constant.
     - serious
     - The register tree's and ``clk_axi``'s chains are SLVT ``BUFx24``
       stages 50 um apart (about 1.44 times as slow at SS as at FF, against
       1.74 for the LVT ``BUFx6f`` chain); every partition now lags less at
       FF than at SS.
     - runs 41 to 43, clock tables
   * - R62
     - Margins from a routed trial, checked on the final layout.
     - serious
     - As row C5.
     - runs 41 to 43; ``make clock-check``
   * - R63
     - The padding recovered by the flow's ECO with the hold margin kept.
     - moderate
     - The correlation margins are gone and the slices' hold offset is 4
       ps (12); the ECO's trade and merge of hold buffers stand.
     - run 43 (hold buffers, area, SLVT and cells against releases 1.5 and
       1.7.1)
