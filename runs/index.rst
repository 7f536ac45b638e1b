Runs
====

One row for each run that decided something. WNS and TNS are setup at SS
on ``clk_core`` (ps), with ideal clocks before the clock tree. Hold is not
timed before the clock tree. Overflow is the global placement's density
overflow until a global route exists. Area is the standard-cell area
reported by the flow (um2), macros excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - both
     - synthesis
     - +1 (part), +12 (top), synthesis estimate
     - 0
     - not timed
     - none
     - none
     - 2,247 (part), 6,944 (top)
     - ``01-first-synthesis.rst``
   * - 02
     - ``cmp_part``
     - scan stitching
     - +147 placed, +90 stitched
     - 0
     - not timed
     - 0.097
     - none
     - 16,335 with macros
     - ``02-partition-placement.rst``
   * - 03a
     - ``cmp_top``
     - global placement
     - -93 (``scan_en`` free), -57 (held)
     - -253
     - not timed
     - 0.098
     - none
     - 3,436
     - ``03-top-placement.rst``
   * - 03b
     - ``cmp_top``
     - scan stitching
     - -77
     - -187
     - not timed
     - 0.098
     - none
     - 137,402 with partitions and macros
     - ``03-top-placement.rst``
   * - 03c
     - ``cmp_top``
     - scan stitching
     - +5
     - 0
     - not timed
     - 0.098
     - none
     - 137,462 with partitions and macros
     - ``03-top-placement.rst``
   * - 04
     - both
     - floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``04-floorplan-check.rst``
   * - 05
     - ``cmp_part``
     - views
     - +79.8
     - 0
     - +12.9 SS, +2.7 FF
     - 0
     - 0
     - 2,873 cells, 16,568 with macros
     - ``05-partition-back-end.rst``
   * - 06
     - ``cmp_part``
     - whole sign-off
     - +80.5
     - 0
     - +1.8
     - 0
     - 2 (V0.M1.AUX.3)
     - 2,873 cells
     - ``06-partition-signoff-1.rst``
   * - 07
     - ``cmp_part``
     - ECO
     - +83.5
     - 0
     - +12.9 SS, +1.7 FF
     - 0
     - 0
     - 16,560 with macros
     - ``07-partition-eco.rst``
   * - 08
     - ``cmp_part``
     - whole sign-off, then grid
     - +75.0
     - 0
     - +16.9 SS, +1.0 FF
     - 0
     - 0
     - 2,917 cells
     - ``08-partition-grid.rst``
   * - 09
     - ``cmp_part``
     - SIGNOFF PASS
     - +75.3
     - 0
     - +1.9
     - 0
     - 0
     - 2,919 cells
     - ``09-partition-signoff-pass.rst``
   * - 10
     - ``cmp_top``
     - final, flat timing
     - +59.3 (flat +59.3)
     - 0
     - +7.0 FF (flat +3.1)
     - 2 edges over reduced capacity
     - 0
     - 138,440 with partitions and macros
     - ``10-top-back-end.rst``
   * - 11
     - ``cmp_top``
     - whole sign-off
     - +34 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 
     - 15,126 (M4.W.3, merged GDS)
     - 138,440 with partitions and macros
     - ``11-top-signoff-1.rst``
   * - 12
     - ``cmp_top``
     - final, flat timing
     - +53.0 (flat +62.5)
     - 0
     - +6.3 FF (flat +1.3)
     - 
     - not run
     - 138,559 with partitions and macros
     - ``12-top-scan-budget.rst``
   * - 13
     - ``cmp_top``
     - whole sign-off
     - +22.1 (sign-off), flat +67.0
     - 0
     - +6.3 (sign-off), flat +0.4 FF
     - 0 router markers
     - 0 deck markers; gds/cells failed
     - 138,434 with partitions and macros
     - ``13-top-closure.rst``
   * - 14
     - both
     - final, flat timing, second budgets
     - +38.1 part, +16.1 top (flat +24.6)
     - 0
     - +3.1 part, +7.0 top (flat +3.1 FF)
     - 0 router markers
     - not run
     - 16,676 part, 138,371 top with partitions and macros
     - ``14-rebudget.rst``
   * - 15
     - both
     - ``make signoff`` from a clean checkout
     - +33.6 part, -6.7 top (sign-off)
     - -22.5 top
     - +2.0 part, -0.08 top (sign-off)
     - 0 router markers
     - 0 deck markers
     - 16,676 part, 138,371 top with partitions and macros
     - ``15-signoff-clean-1.rst``
   * - 16
     - both
     - ``make signoff`` from a clean checkout: PASS part, OPEN top (ir)
     - +33.6 part, +2.4 top (sign-off), flat +1.0
     - 0
     - +2.0 part, +5.5 top (sign-off), flat +3.1 FF
     - 0 router markers
     - 0 deck markers
     - 16,676 part, 138,334 top with partitions and macros
     - ``16-release.rst``
   * - 17
     - top
     - sign-off of the top rebuilt with the partition's pin pieces and the
       bump pins: PASS, drop 1.35% VDD, 1.55% VSS
     - +2.4 top (sign-off)
     - 0
     - +5.5 top (sign-off)
     - 0 router markers
     - 0 deck markers
     - 138,334 top with partitions and macros
     - ``17-top-drop.rst``
   * - 18
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
     - +33.6 part, +2.4 top (sign-off), flat +1.0
     - 0
     - +2.0 part, +5.5 top (sign-off), flat +3.1 FF
     - 0 router markers
     - 0 deck markers
     - 16,676 part, 138,334 top with partitions and macros
     - ``18-release-1.1.rst``
   * - 19
     - top
     - every instance held to the second budgets: east column against the
       north margin, the budgets given to the layout flow; boundary check
       PASS at all four instances
     - +47.6 top (flow), flat +44.3
     - 0
     - +7.0 top (flow, FF), flat +3.1 FF
     - 0 router markers
     - 0 deck markers (a trial sign-off of the top)
     - 138,423 top with partitions and macros
     - ``19-boundary-budgets.rst``
   * - 20
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
     - +33.6 part, +27.9 top (sign-off), flat +44.3
     - 0
     - +2.0 part, +5.9 top (sign-off), flat +3.1 FF
     - 0 router markers
     - 0 deck markers
     - 16,676 part, 138,423 top with partitions and macros
     - ``20-release-1.2.rst``
   * - 21
     - both
     - trials to the routed layout, flat timing, trial sign-offs
     - +32.6 part, +46.1 top (flow, last trial), flat +47.2
     - 0
     - +3.3 part, +3.0 top (flow, FF), flat +3.2 FF
     - 0 router markers
     - 0 deck markers (trial sign-off of the partition)
     - 16,503 part, 138,206 top with partitions and macros
     - ``21-hold-padding.rst``
   * - 22
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
     - +36.6 part, +37.4 top (sign-off), flat +47.2
     - 0
     - +2.6 part, +1.6 top (sign-off), flat +3.2 FF
     - 0 router markers
     - 0 deck markers
     - 16,503 part, 138,206 top with partitions and macros
     - ``22-release-1.3.rst``
   * - 23
     - part
     - the counter ECO on release 1.3's routed partition, trials a1 to a7
       with trial sign-offs
     - +36.5 part (sign-off, a7), flat +47.2
     - 0
     - +3.1 part (sign-off, a7), flat +3.2 FF
     - 119 global-route edges over (a2 on)
     - 0 router markers (a2 on), 6,277 in a1
     - 17,027 part
     - ``23-counter-eco.rst``
   * - 24
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
       (release 1.4)
     - +36.5 part, +39.7 top (sign-off), flat +47.2
     - 0
     - +3.1 part, +1.6 top (sign-off), flat +3.2 FF
     - 0 router markers
     - 0 deck markers
     - 17,027 part, 138,206 top with partitions and macros
     - ``24-release-1.4.rst``
   * - 25
     - both
     - release 1.5 trials: the spare cells' placement and connections, the
       partition's frozen die, the top's edge bands and ECO setup margin
     - +33.9 part (flow, p7), +44.7 top (flow, H)
     - 0
     - +3.2 part, +3.1 top (flow, FF)
     - 0 (global route)
     - 0 router markers
     - 17,094 part (p7), 138,219 top (A) with partitions and macros, flow
     - ``25-spares-trials.rst``
   * - 26
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top,
       boundary miss at ``u_part2`` (-5.1 ps)
     - +35.5 part, +36.7 top (sign-off)
     - 0
     - +1.7 part, +1.2 top (sign-off, FF)
     - 0
     - 0 deck markers
     - 17,094 part (flow)
     - ``26-full-flow-first.rst``
   * - 27
     - both
     - release 1.5 trials: release 1.4's pins, the partition's port bands,
       M7's capacity, the spares' power
     - +34.2 part (sign-off, p12), +45.7 top (flow, K)
     - 0
     - +3.3 part (sign-off), +3.2 top (flow, FF)
     - 0
     - 0 router markers
     - 17,081 part (flow)
     - ``27-pins-and-m7.rst``
   * - 28
     - both
     - ``make signoff`` from a clean checkout: PASS part, FAIL top (hold at
       FF)
     - +34.2 part, +32.9 top (sign-off)
     - 0
     - +3.3 part, -3.0 top (sign-off, FF)
     - 0
     - 0 deck markers
     - 17,081 part (flow)
     - ``28-release-attempt.rst``
   * - 29
     - top
     - release 1.5 trials: the stage registers' hold uncertainty, the
       partitions' lead
     - +35.6 top (sign-off ``--only slack``, N)
     - 0
     - +3.2 top (sign-off, FF, N)
     - 0
     - 0 router markers
     - 
     - ``29-stage-hold.rst``
   * - 30
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
       (release 1.5)
     - +34.2 part, +35.6 top (sign-off), flat +45.7
     - 0
     - +3.3 part, +3.2 top (sign-off), flat +3.5 FF
     - 0 router markers
     - 0 deck markers
     - 17,081 part, 138,233 top with partitions and macros (flow)
     - ``30-release-1.5.rst``
   * - 31
     - top
     - trial of spare groups in the channels (trial Q), not taken
     - +30.6 top (sign-off ``--only slack``)
     - 0
     - +2.1 top (sign-off, FF)
     - 0
     - 
     - 
     - ``31-channel-spares.rst``
   * - 32
     - top
     - release 1.6 trials: the metal-only ECO's routing, held layers
     - +36.2 top (sign-off, trial 4)
     - 0
     - +3.2 top (sign-off, FF, trial 4)
     - 0
     - 0 router markers, 0 deck markers (trial 4)
     - 
     - ``32-metal-eco-trials.rst``
   * - 33
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top; make
       failed on ``eco-paths`` and ``power-delta``
     - +34.2 part, +36.2 top (sign-off), flat +45.2
     - 0
     - +3.3 part, +3.2 top (sign-off), flat +3.5 FF
     - 0 router markers
     - 0 deck markers
     - 
     - ``33-release-attempt.rst``
   * - 34
     - both
     - ``make signoff`` from a clean checkout: PASS part, PASS top
       (release 1.6)
     - +34.2 part, +36.2 top (sign-off), flat +45.2
     - 0
     - +3.3 part, +3.2 top (sign-off), flat +3.5 FF
     - 0 router markers
     - 0 deck markers
     - 17,081 part, top cells release 1.5's
     - ``34-release-1.6.rst``
   * - 35
     - both
     - release 1.7 trials: the 900 ps grade, first and second budgets
     - +11.4 part (900 ps, flow), flat +2.6 (900 ps, trial L)
     - 0
     - flat +2.7 FF (trial L)
     - 793 (trial E, rejected)
     - 
     - 
     - ``35-grade-900-closure.rst``
   * - 36
     - both
     - ``make signoff`` from a clean checkout of ``e02efb1``: PASS part and
       top at 1,000 ps; FAIL at 900 ps (workload period, port skew)
     - +86.5 part, +118.1 top (1,000 ps); +11.5 part (900 ps); flat +102.6
       and +2.6
     - 0
     - +1.0 part, +2.4 top (FF), flat +2.7
     - 0 router markers
     - 0 deck markers
     - 3,324.0 part, 4,299.9 top (no spares)
     - ``36-release-attempt.rst``
   * - 37
     - both
     - ``make signoff`` at ``56ba886``: the top's clock tree stage stopped
       (macro branch lead)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``37-release-attempt.rst``
   * - 38
     - both
     - ``make signoff`` from a clean checkout of ``f6234b7`` (release 1.7):
       PASS part and top at 1,000 ps, OPEN at 900 ps (port skew pending);
       exit 2 on the flush models, which ``e0c8889`` mends
     - +86.5 part, +118.1 top (1,000 ps); +11.5 part, +18.1 top (900 ps);
       flat +102.6 and +2.6
     - 0
     - +1.0 part, +2.4 top (FF), flat +2.7
     - 0 router markers
     - 0 deck markers
     - 3,324.0 part, 4,299.9 top (no spares)
     - ``38-release-1.7.rst``
   * - 39
     - both
     - eight layouts at 900 ps on the branch ``wip-900-flow`` (not
       released): partition and top alone PASS at sign-off's timing and
       clocks (39E), flat -17.2 setup; 39H flat -0.5 setup, +3.1 hold
     - +0.3 top, +9.0 part at sign-off (39E); flat -0.5 (39H)
     - 
     - +2.5 top, +2.0 part (FF, sign-off, 39E); flat +3.1 (39H)
     - 0 router markers (39B to 39E)
     - 
     - 
     - ``39-grade-900-flow-trials.rst``
   * - 40
     - both
     - hold buffer trade in the top's ECO on 39H's routes (40A to 40D),
       then ``make signoff`` from clean checkouts of ``39f2f65`` (40C) and
       ``59ab527`` (40D, release 1.7.1): PASS at all four configurations
     - +84.0 part, +119.3 top (1,000 ps); +9.0 part, +19.3 top (900 ps);
       flat +108.2 and +8.2
     - 0
     - +2.0 part, +2.1 top (FF), flat +3.1
     - 0 router markers
     - 0 deck markers
     - 3,324.3 part, 4,334.1 top (no spares)
     - ``40-release-1.7.1.rst``
   * - 41
     - both
     - release 1.7.1 measured on sign-off's extraction; the flow's
       extraction made sign-off's; tree-stage trials of the top's chain
       (41a to 41d); trial layout at ``00a3d01`` through sign-off of
       ``cmp_part`` and ``cmp_top`` (PASS)
     - flat +104.8 (1,000 ps), +4.8 (900 ps)
     - 0
     - flat +3.1 (FF)
     - 0 router markers
     - 0 deck markers
     - flat timing and ``make handoff`` only
     - ``41-clock-across-corners.rst``
   * - 42
     - both
     - layout at ``2447ced`` with the margins of trial 41, to flat timing
       (failed: the scan inputs -0.2 ps of hold at FF)
     - flat +98.7 (1,000 ps)
     - 0
     - flat -0.2 (FF)
     - 0 router markers
     - not run
     - 1,714 top hold buffers
     - ``41-clock-across-corners.rst``
   * - 43
     - both
     - ``make signoff`` from a clean checkout of ``205e6cd`` (release
       1.8): PASS at all four configurations, every project check passing
     - +78.2 part, +118.7 top (1,000 ps); +3.2 part, +18.7 top (900 ps);
       flat +108.1 and +8.1
     - 0
     - +3.1 part, +3.4 top (FF), flat +3.1
     - 0 router markers
     - 0 deck markers
     - 3,325.3 part, 4,274.0 top (no spares)
     - ``41-clock-across-corners.rst``
   * - 44
     - both
     - trial (branch ``wip-part-early``, not released): the partition's
       slice branches built of delay cells; stopped after flat timing
       (``u_part2``'s pattern slices at 680.9 ps at 900 ps)
     - partition -1.8 (flow, 900 ps); flat +101.8 (1,000 ps), +1.8
       (900 ps)
     - 2.4 (partition, flow)
     - flat +3.1 (FF)
     - 0 router markers
     - not run
     - 972 partition and 1,720 top hold buffers
     - ``41-clock-across-corners.rst``
   * - 45
     - partition
     - trial (branch ``wip-part-trade``, not released): the hold buffer
       trade in the partition's ECO; partition signed off (PASS), the top
       stopped at global route (five pins over the slew limit)
     - +84.2 part (1,000 ps, sign-off); +11.7 (flow, 900 ps)
     - 0
     - +2.2 part (FF)
     - 0 router markers
     - 0 deck markers (partition)
     - 3,407.1 part
     - ``41-clock-across-corners.rst``
   * - 46
     - both
     - ``make signoff`` from a clean checkout of ``e964d1f`` (release
       1.8.1, documents and the four-state check's clocks): PASS at all
       four configurations, every project check passing; every sign-off
       figure run 43's
     - +78.2 part, +118.7 top (1,000 ps); +3.2 part, +18.7 top (900 ps);
       flat +108.1 and +8.1
     - 0
     - +3.1 part, +3.4 top (FF), flat +3.1
     - 0 router markers
     - 0 deck markers
     - 3,325.3 part, 4,274.0 top (no spares)
     - ``46-release-1.8.1.rst``
