Run 41: the clock across corners, measured and rebalanced (trial layout)
=========================================================================

Release 1.7.1 (run 40, commit ``59ab527``) balanced the top's clock to the
partitions at SS alone, and its flow timed the routed wires on the layout
tool's own extraction, which sign-off does not share. This run measures
release 1.7.1 on sign-off's extraction, traces the difference between the
two extractions stage by stage on the far clock paths, removes it from the
flow, rebuilds the top's clock chain for both corners and routes one trial
layout with the new trees, from which the flow's boundary margins are set
for the release build (run 42).

Every flat figure below comes from ``scripts/flat_timing/flat_timing.tcl``
(both levels flat, the partition's parasitics read into all four
instances), with the clock table of ``scripts/flat_timing/clock_table.tcl``.
Arrivals are midway between early and late, in ps from the clock's edge; an
instance's offset is the mean over its registers less the mean over the
top's registers that exchange data with it (its partners, 180 registers for
each instance), positive where the partition is clocked later.

Release 1.7.1 on one extraction
-------------------------------

Release 1.7.1's clean build (run 40, ``build`` of the clean checkout of
``59ab527``) was timed flat twice: on the flow's own parasitics
(``final_slow.spef``, ``final_fast.spef``), as its release figures were, and
on the parasitics that sign-off extracted in its own runs
(``build/signoff/cmp_part/parasitics`` and ``build/signoff/cmp_top/
parasitics``, the same files at both grades).

.. list-table:: Release 1.7.1, flat timing on the two extractions
   :header-rows: 1

   * - Figure
     - Flow's extraction (release figures)
     - Sign-off's extraction
   * - Setup at SS, 1,000 ps / 900 ps
     - +108.2 / +8.2 ps
     - +105.3 / +5.3 ps
   * - Hold at SS / FF (both grades, both modes)
     - +16.4 / +3.1 ps
     - +15.6 / +2.0 ps
   * - Pattern slices at 900 ps, ``u_part0`` to ``u_part3`` (budget 675)
     - 669.6, 673.3, 677.7, 674.3 ps
     - 676.5, 674.3, 680.3, 672.8 ps
   * - Pattern room to 700 ps at 1,000 ps
     - 30.4, 26.7, 22.3, 25.7 ps
     - 23.5, 25.7, 19.7, 27.2 ps
   * - Mean arrival, top's registers, SS / FF
     - 623.3 / 397.8 ps
     - 631.6 / 405.6 ps

On sign-off's extraction release 1.7.1 has two pattern figures outside the
900 ps grade's budget (``u_part0`` 676.5 and ``u_part2`` 680.3 ps), not one.
Targets of release 1.8 that are stated against release 1.7.1 are taken from
the right-hand column: flat setup at 900 ps no lower than +5.3 ps, at 1,000
ps no lower than +100.3 ps.

.. list-table:: Release 1.7.1's clock table, sign-off's extraction (func mode)
   :header-rows: 1

   * - Row
     - SS mean / partners / offset
     - FF mean / partners / offset
     - Change SS to FF
   * - ``u_part0``
     - 675.9 / 625.2 / +50.7
     - 449.7 / 406.5 / +43.2
     - -7.5
   * - ``u_part1``
     - 613.3 / 627.4 / -14.0
     - 414.2 / 407.4 / +6.9
     - +20.9
   * - ``u_part2``
     - 675.5 / 628.0 / +47.5
     - 453.6 / 404.0 / +49.6
     - +2.1
   * - ``u_part3``
     - 616.3 / 632.2 / -16.0
     - 416.2 / 408.1 / +8.2
     - +24.2
   * - ``clk_axi`` (92 registers) against 245 ``clk_core`` partners
     - 627.1 / 630.0 / -2.9
     - 396.4 / 404.8 / -8.5
     - -5.6

Reference pins (release 1.7.1, sign-off's extraction): at SS flat timing's
reference is ``u_tag_line.g_entry[38].entry_data[14]`` (top; early 593.7,
late 690.9 ps, standing for the mean 642.3 over all registers) and the top
sign-off's is ``u_summary_input.cnt_rdata_in[4]`` (early 586.5, late 676.8,
mean of the top's registers 631.6): flat timing counts from 10.7 ps later.
At FF flat timing's reference is ``u_part2/pat_mask_q[15]`` (a far-row
partition register; early 398.0, late 456.8, mean 427.4) and the top's
``u_tag_line.g_entry[27].entry_data[14]`` (early 376.7, late 434.4, mean
405.6): 21.8 ps later, and with no clock path shared with the top's
registers. On the flow's own extraction the same gaps read 12.0 and 22.3 ps.

Correlation of the two extractions
----------------------------------

The flow's final stage extracted the routed DEF with the layout tool's own
``extract_parasitics`` and the kit's rules (``rcx_patterns.rules``); sign-off
extracts the same DEF with OpenROAD 26Q2, the same rules and the kit's via
resistances (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3
ohms). The database's via resistances equal those (V9 aside, which no
signal uses), and the layout tool's extraction of the DEF read afresh gave
a SPEF identical to the flow's own. The difference is the extraction
program: sign-off's merges each wire into fewer RC segments (``max_merge_res
50``; ``clknet_5_0_0_clk_core``: 28 segments against 74) and gives the long
clock trunks more coupling capacitance (the same net: 11.2 against 7.7 fF
coupled, 30.9 against 28.6 fF in all), while over all 381 clock nets of the
top its capacitance is 10% lower (short leaf nets) and its resistance 2.5%
higher; the partition's 264 clock nets alike (0.90 and 1.02).

Per register, sign-off's extraction clocked the top's stage registers
(``g_stage``) 6.8 to 15.1 ps later at SS and 6.6 to 12.6 ps later at FF, the
tag line's up to 13.3 and 10.8, the rest of the top's ``clk_core`` registers
(the control map's gated registers among them) 6.8 to 8.3 ps, the
partitions' registers 3.0 to 10.1 ps, and ``clk_axi``'s registers only 1.9 to
3.0 ps. The correlation target (3 ps) was missed at every register.

Stage by stage, on a far path of each kind (flow then sign-off, ps of each
stage's delay with derates, capture clock of a hold check):

.. list-table:: Far clock paths of release 1.7.1, flow against sign-off
   :header-rows: 1

   * - Path and stage
     - SS flow / sign-off
     - FF flow / sign-off
   * - Root to ``u_part1/clk_core``: 10 stages, ``clk_core`` port to the
       partition's own delay buffer
     - 373.2 / 381.3 (of it ``clkbuf_3_0_0_block_clk``: 58.1 / 64.8)
     - 250.2 / 258.8 (40.9 / 46.6)
   * - On to a gated register inside ``u_part1`` (7 stages)
     - 278.9 / 277.8
     - 186.6 / 186.2
   * - Root to the far row's ``u_part2/clk_core`` (with 5 delay buffers of
       its own) and on to the same register
     - 438.8 / 448.0, 717.7 / 725.9
     - 292.5 / 301.1, 479.1 / 487.3
   * - Root to the stage register ``g_stage[0].u_stage.sum_count[28]``
       (11 chain buffers, 11 tree stages)
     - 654.3 / 670.1 (of it ``clkbuf_5_0_0``: 50.1 / 56.9, ``clkbuf_6_0_0``
       52.9 / 56.5, ``clkbuf_7_0_0`` 52.1 / 55.3)
     - 422.7 / 435.9
   * - Root to the control map's gated register
       ``u_control.g_map[3].map_word[0]``
     - 669.8 / 677.3 (``clkbuf_5_0_0`` 50.1 / 56.9)
     - 425.5 / 432.7
   * - Root to ``clk_axi``'s ``u_axi.req_wdata[28]`` (20 chain buffers,
       gated)
     - 669.1 / 671.2
     - 419.4 / 422.3

The chain buffers, the partitions' trees and the clock gates agree within
0.5 ps a stage; the differences lie on the stages that drive long trunk
wires (``clkbuf_3_0_0_block_clk``, ``clkbuf_4`` to ``clkbuf_7`` and
``clkbuf_9`` of the register tree), 1.8 to 6.8 ps each. ``clk_axi``'s tree
has short trunks behind its chain, hence its small difference, which is why
sign-off read the two clocks apart by 5 to 12 ps more than the flow did, the
cause of the flow's 12 ps of extra hold between them. Pin capacitances and
the partition's clock pin model are the same in both runs (one Liberty, one
view); vias are the same.

Fix: every stage that times routed wires (``route``, ``eco``, ``eco_hold``,
``final``) writes its DEF and extracts it with the program, rules and via
resistances that sign-off uses (``flow/common/extract.tcl``). On release
1.7.1's top DEF the result equals sign-off's SPEF byte for byte but for the
date line. The route stage, which has timed the design without wires,
refused the SPEF (an error stop of the layout tool's no-guess mode); the
step estimates the wires first and then reads the SPEF, which replaces
every net's estimate (the route stage's slack on it equals a session's that
reads the SPEF alone: +60.5 / -42.8 ps on the partition).

The trees: what made the near row swing
---------------------------------------

The top's register tree stood behind a chain of 11 LVT ``BUFx6f`` (16.2 ps a
stage at SS, 9.3 at FF: 1.74 times), placed together at the tree's root;
``clk_axi``'s behind 20 more. The partitions' branch is a tree of
``BUFx12f`` and ``BUFx16f`` on long trunks (1.37 to 1.45 times a stage,
about 1.49 root to pin) and the partition's own tree about 1.50 times. A
top register's path was therefore some 1.56 times as long at SS as at FF,
a partition register's 1.48 times, and a near-row partition that led its
partners by 14 to 16 ps at SS trailed them by 7 to 8 ps at FF. The far row
carries four to five delay buffers of its own (its SS lag of 60 to 64 ps,
``block_lead_offsets``), whose ratio is the chain's, and swung by -7.5 and
+2.1 ps.

Liberty (20 ps slew, 4 fF): LVT ``BUFx6f`` 21.6 / 13.0 ps (1.66), LVT
``BUFx24`` 26.7 / 17.5 (1.52), SLVT ``BUFx24`` 22.9 / 15.9 (1.44), LVT
``HB1xp67`` 50.2 / 25.6 (1.96), RVT ``HB4xp67`` 116.1 / 57.2 (2.03). A wire's
own RC delay is the same at both corners in this kit, which has one set of
extraction rules.

Trials at the tree stage, on release 1.7.1's stitched top (tree stage only,
lag = the pin's arrival plus the view's mean insertion less the mean over
the top's registers, estimated wires):

.. list-table:: Tree-stage trials on release 1.7.1's placement
   :header-rows: 1

   * - Trial
     - Near row lag SS / FF (change)
     - Far row lag SS / FF
     - Registers' mean SS
   * - Release 1.7.1's trees
     - -24.1 / +5.2 (+29.3), -24.8 / +8.0 (+32.8)
     - +36.9 / +40.4, +36.3 / +43.3
     - 669.9
   * - 41a: chain of SLVT ``BUFx24`` (8 stages)
     - -19.7 / -9.1 (+10.6), -20.4 / -6.3 (+14.1)
     - +42.4 / +26.6, +41.0 / +28.3
     - 671.0
   * - 41b: as 41a, stages 60 um apart
     - -21.6 / -18.6 (+3.0), -22.1 / -15.8 (+6.3)
     - +42.1 / +17.7, +39.7 / +19.3
     - 687.8
   * - 41c: stages 80 um apart
     - -15.5 / -22.0 (-6.5), -16.2 / -19.2 (-3.0)
     - +45.5 / +13.1, +44.8 / +16.0
     - 723.7
   * - 41d: stages 50 um apart (chosen)
     - -21.1 / -16.3 (+4.8), -21.8 / -13.5 (+8.3)
     - +42.1 / +19.7, +39.6 / +21.1
     - 669.0

At 60 and 80 um the chain's coarser steps left the registers 18 and 54 ps
later at SS (more insertion, and more derate on every path between the
levels); at 50 um the insertion is release 1.7.1's. The release 1.7.1 tree
stage read the near row's swing 4 to 9 ps larger than its final layout did,
so 41d was taken. The macros' branch keeps LVT ``BUFx6f`` (with the SLVT
chain's larger step its lead missed its window, 76.8 ps for 60 +- 15), and
so do the partitions' own delay cells (``block_delay_cells``). Each new
chain stage alternates between the chain's first place and one spacing
towards the middle of the core (``space_chain_stage`` in
``flow/common/report.tcl``), for ``clk_core``'s chain and ``clk_axi``'s.

Trial layout 41
---------------

Commit ``00a3d01`` (the extraction, the chain and the clock table), built by
``make signoff`` in a clean checkout. Its build folder saw a second ``make``
for about ten minutes (the first, stopped at the partition's route stage
by the extraction error above, went on into its project checks while the
second, after the fix, rebuilt the layouts); the figures below are the
second's, and the release is built again in a fresh checkout (run 42).

.. list-table:: Trial 41's clock table (func mode, flow's final extraction = sign-off's)
   :header-rows: 1

   * - Row
     - SS mean / partners / offset
     - FF mean / partners / offset
     - Change SS to FF
   * - ``u_part0``
     - 693.7 / 637.5 / +56.2
     - 454.0 / 439.9 / +14.1
     - -42.1
   * - ``u_part1``
     - 633.0 / 640.3 / -7.3
     - 418.9 / 441.0 / -22.1
     - -14.8
   * - ``u_part2``
     - 688.2 / 642.8 / +45.4
     - 456.3 / 440.9 / +15.4
     - -30.0
   * - ``u_part3``
     - 630.0 / 637.4 / -7.4
     - 420.6 / 437.9 / -17.3
     - -9.9
   * - ``clk_axi`` against its partners
     - -5.2
     - -0.3
     -

Every partition now lags less at FF than at SS; the partitions' outputs keep
16.1 to 22.4 ps of flat hold at FF (release 1.7.1: 10.5 to 19.4). Reference
pins: at SS flat timing's is ``u_part0/pat_mask_q[83]`` (early 611.4, late
703.2, mean over all registers 657.3) and the top's
``u_domain_split.pipe_word[1][2]`` (597.0, 689.1, mean 643.1): 14.2 ps; at
FF flat timing's is a top register, ``u_domain_split.result_count[37]``
(408.1, 469.0, mean 438.5), 4.1 ps before the top's
``u_accumulator.g_domain[1].open_count[5]`` (411.2, 474.1, mean 442.6).

Flat timing: setup +104.8 ps at 1,000 ps and +4.8 ps at 900 ps (the pattern
tag's ports into ``u_tag_line.tag_in``, counted from flat timing's
reference in ``u_part0``), hold +13.5 ps at SS and +3.1 ps at FF. The pattern
slices reach the four instances at 672.3, 645.8, 664.8 and 645.3 ps, all
inside the 900 ps grade's 675 (room to 700 at 1,000 ps: 27.7, 54.2, 35.2
and 54.7 ps), so ``u_part2``'s pending row stood with nothing failing, which
the boundary check fails. The top has 2,019 hold buffers (release 1.7.1:
2,512) and 353 clock buffers; the partition 953 hold buffers (941). Sign-off
ran on ``cmp_part`` (PASS: setup +78.2 ps, hold +3.1 ps at FF) and
``cmp_top`` (PASS: setup +117.5 ps, hold +3.2 ps at FF, 387.935 mW); the
grade's two runs were not made, since the first ``make`` was stopped.

Margins from the trial
----------------------

.. list-table:: The flow's boundary margins for run 42
   :header-rows: 1

   * - Margin
     - Until release 1.7.1
     - Figure in trial 41
     - Run 42
   * - Partition inputs inside their maximum budgets
       (``partition_max_margin``)
     - 20 ps
     - flat reference 14.2 ps after the top's at SS
     - 20 ps (kept, 5.8 over the figure)
   * - Slices held early to their minimum budgets
       (``partition_min_port_offset``)
     - 12 ps
     - flat reference 4.1 ps before the top's at FF
     - 4 ps (the figure and 8 ps for the next layout)
   * - The top's outputs' extra hold (layout mode of the constraints)
     - 52 ps
     - flat reference 4.1 ps before the top's at FF; the derates on two
       unshared clock paths of some 440 ps at FF, about 44 ps, where flat
       timing's reference lies in a partition
     - 52 ps (kept)
   * - The top's scan outputs and fail flag, more still
       (``eco_output_hold``)
     - 18 ps
     - as above, -4.1 ps
     - 4 ps
   * - Hold between ``clk_axi`` and ``clk_core`` (layout mode)
     - 12 ps
     - correlation error 0.00 ps (it was 5 to 12 ps between the clocks'
       registers on the two extractions)
     - none
   * - Hold uncertainty at the stage registers (``eco_hold_uncertainty``)
     - 13 ps
     - correlation error 0.00 ps (15.1 / 12.6 ps before)
     - none
   * - The top's input ports' extra hold (layout mode)
     - 4 ps
     - correlation error 0.00 ps (up to 6.5 ps before, run 28)
     - none

The clock check (``make clock-check``) holds the first five to the final
layout's figures; the last two are gone with their cause.

Layout 42: the margins of the trial
-----------------------------------

Commit ``7dd62aa`` (the margins above, ``u_part2``'s pending row removed) in
a fresh checkout, ``make handoff``. Its top's global-route stage stopped on
one flop input (``u_summary_input.slot_count[44]``) at 422 ps of slew
against 320, left by timing repair's rebuilt cones; the top now repairs its
design rules again after timing repair there (commit ``2447ced``,
``repair_design_after_timing``; the partition's stage is unchanged), and the
build went on from that stage.

Layout 42 kept the trees' balance (``u_part0`` to ``u_part3``: +54.5,
-4.8, +46.0, -4.0 ps at SS, +15.2, -20.3, +15.8, -17.2 at FF; ``clk_axi``
-4.2 and +0.7) and took the top's hold buffers from 2,019 to 1,714. Flat
timing failed it at FF: the scan inputs into the stage registers
(``scan_in[17]`` to ``g_stage[3].u_stage.part_cmp_word[0]``) read -0.2 ps of
hold in func mode. At FF flat timing's reference lay 3.8 ps before the top's
(``u_tag_line.g_entry[98].entry_data[16]`` against
``u_accumulator.g_domain[1].open_count[5]``), and every top input counts
from it, so the inputs have 3.8 ps less hold in flat timing than in the
top's own reading, in which the ECO kept its 3 ps; the 4 ps that the
layout's inputs had carried for the old extraction error had covered
exactly that. Flat setup at 1,000 ps read +98.7 ps, on the pattern tag's
ports into ``u_tag_line.tag_in`` (-1.3 ps at 900 ps): two ``BUFx2``
(49.5 and 48.0 ps, the second from the new design-rule repair) and a delay
cell, timed in flat timing from a reference 14.9 ps after the top's, which
the flow did not see (its own reading: +13.0 ps at 900 ps).

Two more margins follow from these figures (commits ``18f5cdc`` and
``205e6cd``): the layout asks the top's ``clk_core`` inputs, the pattern tag
among them, for 8 ps more hold (3.8 to 4.1 ps, and 4 ps for the next
layout; the tag's old 10 ps was for a reference in a partition), and the
pattern tag's ports for 20 ps more setup (the reference 14.2 to 14.9 ps
after the top's at SS, as the partitions' inputs carry in
``partition_max_margin``). ``clk_axi``'s inputs get none, since all of its
registers are the top's. The clock check holds both (``input_hold`` and
``tag_setup``).

Run 43: release 1.8
-------------------

Commit ``205e6cd``, ``make signoff THREADS=8`` in a fresh checkout with an
empty build folder; it ended without an error: SIGNOFF PASS for
``cmp_part``, ``cmp_top``, ``cmp_part_g900`` and ``cmp_top_g900`` (the lock
compared), and every project check and planted fault passing, the clock
check among them. The partition is run 41's to the cell (the flow changes
after it touch the top alone).

.. image:: pictures/43-cmp_top-routed.png
   :width: 600

.. image:: pictures/43-cmp_top-clock.png
   :width: 600

Run 43's routed top, and its clock nets alone (the root at the south-west
corner, the chain's stages beside it). Release 1.7.1's clock nets:
``pictures/40-cmp_top-clock.png``; the partition: ``pictures/43-cmp_part-routed.png``.

.. list-table:: Run 43's clock table (func mode; flow's extraction = sign-off's, ``make clock-check``)
   :header-rows: 1

   * - Row
     - SS mean / partners / offset
     - FF mean / partners / offset
     - Change SS to FF (release 1.7.1)
   * - ``u_part0``
     - 667.4 / 614.8 / +52.6
     - 445.0 / 431.8 / +13.2
     - -39.4 (-7.5)
   * - ``u_part1``
     - 611.0 / 618.8 / -7.8
     - 408.4 / 434.7 / -26.3
     - -18.5 (+20.9)
   * - ``u_part2``
     - 665.6 / 623.6 / +42.0
     - 445.3 / 434.3 / +11.0
     - -31.0 (+2.1)
   * - ``u_part3``
     - 610.1 / 619.0 / -8.9
     - 409.3 / 428.4 / -19.1
     - -10.2 (+24.2)
   * - ``clk_axi`` against its partners
     - +6.3 (-2.9)
     - +6.9 (-8.5)
     -

Reference pins: at SS flat timing's is ``u_part0/rsp_data_q[98]`` (early
590.6, late 679.7, mean over all registers 635.1) and the top's
``u_control.drain_timer[3]`` (577.9, 668.0, mean 622.9), 12.2 ps apart; at
FF flat timing's is ``u_tag_line.g_entry[49].entry_data[3]`` (396.7, 459.4,
mean 428.1), 3.8 ps before the top's ``g_stage[1].u_stage.sum_first[1]``
(402.3, 461.5, mean 431.9). Every margin holds: 12.2 ps against 20
(``partition_max_margin``, ``tag_setup``), 3.8 ps against 8
(``input_hold``), -3.8 ps against 4, 4 and 52 (the slices' minimum budgets,
scan outputs, outputs), and the two extractions agree to 0.00 ps at 25,272
registers and clock pins at SS and FF.

The near row's lag at SS against its partners is 6 to 7 ps later than in
release 1.7.1 (-7.8 and -8.9 against -14.0 and -16.0 ps), with the same
lead setting: the new chain and the one extraction moved it. It was kept:
that lead is what gives the near row its pattern room (55.9 and 58.3 ps
against release 1.6's aims of 46.6 and 38.2), and earlier clocking there
would take it back.

.. list-table:: Release 1.8 (run 43) against release 1.7.1 (run 40)
   :header-rows: 1

   * - Figure
     - Release 1.7.1, 1,000 / 900 ps
     - Release 1.8, 1,000 / 900 ps
   * - Sign-off
     - PASS / PASS
     - PASS / PASS
   * - Setup at SS, partition, top and flat
     - +84.0, +119.3, +108.2 (sign-off's extraction +105.3) / +9.0,
       +19.3, +8.2 (+5.3) ps
     - +78.2, +118.7, +108.1 / +3.2, +18.7, +8.1 ps
   * - Hold at SS and FF, partition, top and flat
     - +25.4 and +2.0, +15.7 and +2.1, +16.4 and +3.1 (+15.6 and +2.0)
       ps
     - +26.1 and +3.1, +18.6 and +3.4, +19.1 and +3.1 ps
   * - Boundary, four instances
     - PASS / OPEN (``u_part2`` 677.7 ps; on sign-off's extraction
       ``u_part0`` 676.5 and ``u_part2`` 680.3)
     - PASS / PASS (674.5, 644.1, 668.2 and 641.7 ps)
   * - Pattern room to 700 ps, ``u_part0`` to ``u_part3``
     - 30.4, 26.7, 22.3, 25.7 ps (23.5, 25.7, 19.7, 27.2)
     - 25.5, 55.9, 31.8, 58.3 ps
   * - Offsets against the partners, SS / FF, ``u_part0`` to ``u_part3``
     - +50.7 / +43.2, -14.0 / +6.9, +47.5 / +49.6, -16.0 / +8.2 ps
     - +52.6 / +13.2, -7.8 / -26.3, +42.0 / +11.0, -8.9 / -19.1 ps
   * - Power at TT, partition and top (leakage)
     - 92.168 (1.579) and 387.847 (0.358) mW; 102.304 and 430.496 at 900
       ps
     - 92.168 (1.579) and 387.886 (0.357) mW; 102.304 and 430.540 at 900
       ps
   * - Static drop, partition and top
     - 0.51% and 1.54% / 0.57% and 1.71%
     - 0.51% and 1.54% / 0.57% and 1.71%
   * - Port registers' lead, partition and top, at SS
     - 40.8 and 40.7 ps
     - 40.8 and 33.0 ps
   * - SLVT cells, partition, top and chip
     - 29 (0.13%), 1,814 (6.82%), 1.70%
     - 25 (0.11%), 1,589 (6.12%), 1,689 of 113,261 (1.49%)
   * - Placed cells in the chip without spares
     - 111,207
     - 110,607
   * - Cell area without spares, partition and top
     - 3,324.3 and 4,334.1 um2
     - 3,325.3 and 4,274.0 um2
   * - Hold buffers, partition and top (release 1.5: 885 and 1,901)
     - 941 and 2,512
     - 953 and 1,712
   * - Clock buffers, partition and top (the flow's final report)
     - 261 and 378
     - 261 and 349

Two targets of the release are missed and are open:

* The partition's setup at SS at 1,000 ps is +78.2 ps, 0.8 ps under the
  target (release 1.7.1's +84.0 less 5). Its worst paths are the pattern
  inputs (``pat_mask[22]`` into ``pat_mask_q[22]``), whose slack the
  partition's ECO sets at 900 ps with its 5 ps margin; on sign-off's
  extraction, which the ECO now reads, it stops 3.2 ps above 0 at 900 ps,
  where the old extraction had let it stop at +9.0. Two attempts, not
  taken: runs 44 and 45 below.
* The top's power at 1,000 ps is 387.886 mW against release 1.6's 387.341
  (+0.14%; release 1.7.1: 387.847). The macros take 381.310 mW of it; the
  rest, 6.576 mW, carries the 900 ps grade's synthesis, repairs and early
  branches since release 1.7, and 0.059 mW more clock power than release
  1.7.1 (2.535 mW). No attempt was made in this release.

``.ci/run`` passed from a fresh clone of ``205e6cd`` with an empty
``HOME`` in 13.5 minutes (``make ci``: the bench at both levels, the early
sign-off runs, the equivalence proof of the stitched partition, the scan
flush and the floorplan checks with their planted faults).

Sign-off excerpts (run 43, ``build/signoff/*/report.json``):
``cmp_part`` 28 passed, setup +78.2, hold +3.1 ps at FF, power 92.168 mW;
``cmp_top`` 29 passed, setup +118.7, hold +3.4 ps at FF, power 387.886 mW,
drop 1.54%, port skew 33.0 ps; ``cmp_part_g900`` 28 passed, setup +3.2 ps;
``cmp_top_g900`` 29 passed, setup +18.7 ps, power 430.540 mW, drop 1.71%.

Run 44: a trial on the partition's setup (not released)
-------------------------------------------------------

Branch ``wip-part-early`` (commits ``c2aba0b`` and ``4147b28``), ``make
signoff`` from a fresh checkout, stopped after flat timing. The partition's
pattern inputs are hold-bound at FF: two ``HB2xp67`` and an input buffer
(96.7 ps at SS) lie on ``pat_mask[22]``'s path into ``pat_mask_q[22]``,
whose register leads on a branch of five LVT ``BUFx6f`` (1.74 times as slow
at SS as at FF). The trial built those branches of delay cells first
(``HB2xp67`` and ``HB1xp67``, about 1.9 times), for more lead at FF at the
same lead at SS and so less padding. The branch came out 36.0 ps ahead at
SS and 25.2 at FF at the tree (run 43: 29.9 and 20.5), since the delay
cells' coarser steps left it further ahead at SS; the partition's own
reading at 900 ps fell from +3.1 to -1.8 ps of setup with 972 hold buffers
(953). The top, laid out anew on the new views, missed the 900 ps pattern
budget at ``u_part2`` (680.9 ps) with +1.8 ps of flat setup. The trial is
not taken; its second commit also moves the top's second design-rule repair
after the incremental route of timing repair, where this layout's global
route left five flop inputs at up to 575 ps of slew, and stays on the
branch with it.

Run 45: the hold buffer trade in the partition (not released)
-------------------------------------------------------------

Branch ``wip-part-trade`` (commit ``7a4aee8``): the partition's ECO runs the
top's hold buffer trade (``hold_trade_cells``, on paths under 20 ps of
setup at SS). In a fresh checkout ``make cmp_part-gds cmp_part-views`` and
then ``make signoff``: the ECO traded 252 hold buffers for faster masters
(12 merged) on 243 paths, the partition's own reading at 900 ps rose from
+3.1 to +11.7 ps of setup with +2.5 ps of hold at FF, and its sign-off
(``cmp_part``, PASS) read +84.2 ps of setup at 1,000 ps (run 43: +78.2),
+2.2 ps of hold at FF (+3.1), 941 hold buffers (953), 3,407.1 um2 of cell
area (3,401.0) and 92.173 mW (92.168, the release's limit for the
partition). The top's global-route stage, on the new views, then stopped
on five pins over the slew limit (up to 674 ps against 320), which the
design-rule repair of ``4147b28`` (run 44) moves after the incremental
route; the top was not built again, since its sign-off would have ended
past the time left for this release. The trial meets the partition's
setup target and misses its power target by 0.005 mW; it is not taken.
