Run 17: the top's static drop, found at the partitions' pin shapes
==================================================================

Run 16 left the top's static drop at 2.62% on VDD and 2.95% on VSS, both
at the partitions, and six meshes had not met the 2% share (run 15). The
current of each wire segment in run 16's drop analysis shows why. On
every M6 supply strap of a partition the current peaks at the middle of
the strap and falls off within about 10 um on either side:

.. list-table:: VDD current on the M6 strap at y = 135.97 um in ``u_part0``, run 16
   :header-rows: 1

   * - Segment, x (um)
     - Current (mA)
   * - 98.96 to 101.26
     - 0.50
   * - 126.61 to 128.91
     - 1.06
   * - 128.91 to 130.33
     - 3.83
   * - 130.33 to 131.22
     - 6.91
   * - 131.22 to 133.52
     - 2.94
   * - 140.43 to 142.74
     - 0.12

The cuts from that strap up to M7 carry 2.8 mA and 4.0 mA at x = 128.9
and 131.2 um and less than 0.4 mA elsewhere, and at ``u_part3`` one stack
carried 8.6 mA. The analysis feeds a hardened block's current in at the
middle of each of its supply pin shapes, and the partition's abstract
wrote each M6 strap as one shape 201 um long. So each strap's 9 mA came in
at one point, and the drop sat in the few cuts and the short piece of M6
there, which a denser M8 or M9 mesh could only offset by lowering the
rest of the path (run 15). In the partition the current
enters each strap at its vias from the M5 straps below, every 5.4 um.

Fix
---

The partition's abstract now writes each M6 supply strap in pieces, one
for each via from M5, so that the analysis feeds the current in where the
partition's own current enters the strap (``flow/common/views.tcl``). The
metal is unchanged. The first trial cut the pieces halfway between the
vias, and the top's grid tool then cut the vias of 670 M7 straps that lay
across the end of a piece into two narrower arrays of 19 new sizes. A
piece now ends on the track of a response pin, which the top keeps clear
of its supply straps (172 nm or more at all four instances), and the top's
via set is then the same as run 16's, via for via. The top's grid script
stops on any M7 strap across the end of a piece.

The top's supply pins were its ten M9 straps of each rail, whole. They are
now the footprints of the bumps that the plan places: each rail's bumps
every 50 um in both directions, the rails staggered by half a pitch, and
each pin the 1.6 x 16 um of strap under a 16 um pad, 80 for each rail
(``flow/cmp_top/grid.tcl``). Sign-off feeds each rail there alone, which
the architecture asks for and the review's finding R8 names.

.. list-table:: Top static drop, the same routed layout of run 16 unless named
   :header-rows: 1

   * - Abstract of the partition
     - Sources
     - VDD
     - VSS
   * - straps whole (run 16)
     - M9 straps whole
     - 2.62%
     - 2.95%
   * - straps in 5.4 um pieces, trial
     - M9 straps whole
     - 1.23%
     - 1.36%
   * - straps in 5.4 um pieces, trial
     - 9 points under each bump's pad
     - 1.27%
     - 1.54%
   * - pieces on response tracks, new layout (run 17)
     - bump footprints as pins
     - 1.35%
     - 1.55%

In run 17 the worst VDD node lies in the bottom row at x = 46 um, under
the clock root and south of the first bump row, and the worst VSS node is
the event log's memory on the east strip. The partitions' own pins drop
0.5% to 0.6%. With the partition's 0.51%, the block drops 2.06% on VSS
against its 3%.

The top's layout was rebuilt with both changes. Its timing at every stage
equals run 16's (final: setup at SS -0.2 ps at one endpoint before the
sign-off's own extraction, hold at FF +7.0 ps), since the metal and the
vias are the same. The view check passed its 27 items on the new
abstract, with every piece inside the routed pin shapes.

Sign-off of the top
-------------------

``signoff run signoff/cmp_top.toml`` on the rebuilt top, with the drop rows
taken out of ``signoff/pending``, in a scratch checkout outside the work
tree, so that the lock was not compared::

  SIGNOFF PASS cmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  ir           2 of 2 items passed, 769 s
        note: static, with ideal supplies: VDD over its 80 pin shapes on M9; VSS over its 80 pin shapes on M9
  PASS  slack        36 of 36 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 532 s
  PASS  drc          3 of 3 items passed, 1279 s

Setup is +2.4 ps and hold +5.5 ps, as in run 16. The grid script's new
stop was seen to fail once: the top's floorplan with the trial abstract,
whose pieces end halfway between the vias, stopped with ``grid: VDD strap
on M7 at x 195.584 lies across a piece end of u_part0 at x 195.750``.
The script's older stop on straps near the crossing tracks was seen to
fail too, with the column straps moved onto the tracks: ``grid: VDD strap
at x 411.472 lies 0.000 um from the crossing track at x 411.472``.

What was not run
----------------

The partition's layout did not change, so its sign-off was not run again
here. The whole release run from a clean checkout is run 18.
