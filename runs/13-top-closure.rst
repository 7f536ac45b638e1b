Run 13: the top's grid, GDS merge, scan chains and hold buffers
================================================================

This run record covers the work between run 12 and the top's second whole
sign-off run, at commits ``7c16bfd`` to ``9f640a5``. The top flow takes
about 1.5 minutes, so each change was built whole and judged by
``signoff run signoff/cmp_top.toml --only ir`` (about 7 minutes) or by the
flow's own reports.

Static IR drop
--------------

Run 11 dropped 31.8% on VDD and 42.5% on VSS inside ``u_part0``, because
the top's M7 straps stood only outside the bus columns. Straps of 0.288 um
now stand inside the columns, between the crossing slices' tracks, which
all lie on one phase of 0.576 um (Brackley-CMP plan, section Power grid).
The grid script stops the floorplan if a column strap comes within the
wide-metal spacing of a crossing track. It did so once, on a first offset
that counted from the strap's edge where the grid tool counts from its
middle.

.. list-table:: Worst static drop at the top (sign-off's ir check)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst node
   * - Run 11: M7 outside the columns only
     - 31.80%
     - 42.48%
     - ``u_part0``
   * - M7 straps in the columns
     - 1.80%
     - 3.41%
     - event log, east strip
   * - and M5, M6 twice as dense
     - 1.38%
     - 2.33%
     - event log
   * - and a denser grid over the memories (M5 0.216 um, M6 every 5.4 um)
     - 1.05%
     - 2.81%
     - event log; not kept
   * - M5, M6 dense, M8 every 25 um
     - 0.79%
     - 1.78%
     - event log
   * - M8 every 12.5 um (kept)
     - 0.66%
     - 1.36%
     - event log

These runs, and the whole run below, left the partitions' current out:
without a partition run of their own on the same GDS, sign-off takes the
partitions at what their Liberty states, which is nothing. The figures
hold for the top's own cells only, and run 15 found the partitions' share.

Once the partitions were joined, the worst node moved to the event log
memory in the east strip, whose current enters through its M4 pins alone,
some 20 um from the nearest VSS strap on M8. The denser grid over the two
memories made VSS worse, and was dropped. Halving the M8 pitch twice,
which costs no signal track since the top routes up to M7, brought both
rails within the 2% with margin. Inside the partitions the drop stayed
near 9.5 mV (1.4%) on the tile map of the second run. ::

  drop/VDD  0.66057 % (at most 2), 4.62 mV at clkbuf_5_1__f_block_clk5107 (450.792, 213.03)
  drop/VSS  1.3563 % (at most 2), 9.49 mV at u_event_log.u_ram.u_macro (489.176, 208.704)

DRC markers of the merged GDS
-----------------------------

The 15,126 markers of rule M4.W.3 in run 11 were not caused by cell names
shared by the two levels: the via cells of both levels have the same
geometry. Each marker was an edge of the 0.216 x 0.096 um M4 pad of a via
from the partition's M5 straps onto a memory's M4 supply pin. The memories
have no layout. In the partition's own sign-off their LEF pins are drawn in
their place and the pads merge with them, but the top's sign-off draws
only its own memories, so at the top the pads stood alone. The GDS merge
now draws the partition's memories as their LEF pin shapes in the
partition's own GDS, so the partition that the top merges is the same
cell as the one signed off. A first version drew them in the top's copy
only, and the top's lvs check failed on it (``cmp_part is not drawn as in
its library``).

Scan chains
-----------

The top's three ``clk_core`` chains of 1,816 and 1,817 flops are now six of
908 and 909, so no chain is longer than the partition's 957 by more than
10%. This widened ``scan_in`` and ``scan_out`` from 20 to 23 bits after the
RTL freeze; the logic is unchanged. The floorplan and scan check has a new
``scan_length`` item, which failed as planned on a partition report of
half-length chains. The flush simulation passes on all 23 chains.

Hold buffers
------------

``make hold-classes`` counts the hold buffers of the routed top by the kind
of path that each one delays, tracing through buffers to the driver. On the
layout at ``9f640a5``:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
   * - Partition output to a top register
     - 1,980
   * - Shift path (scan input of a flop)
     - 991
   * - Top input port to a partition input (the slices)
     - 835
   * - Top register to top register
     - 385
   * - Top input port to a top register
     - 350
   * - Top output port, clock domain crossing, partition input
     - 19
   * - All
     - 4,560

The partition's views were checked against its routed layout first (``make
view-check``): at SS, TT and FF every port agrees within 0.81 ps, and the
views' minimum and maximum clock tree paths equal the earliest and latest
clock pins of the routed partition, the earliest being a memory's on the
early branch. The top's hold repair therefore works against the clock that
the partition has. The two boundary classes come from the top's tree
instead: the partitions' branch leaves the clock port beside the root, so a
path across the boundary shares no clock path, and the 5% derates take some
35 ps at FF from the two unshared clock paths of 350 ps each.

Two attempts fed the branch from the end of the registers' trunk, where
all registers lie behind it, with delay buffers on the registers' side.
They were counted with a first version of the script, which traced only
through hold buffers and so put the slices' buffers under partition inputs:

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition outputs
     - Partition inputs
     - All hold buffers
     - Lead at FF for 156 ps
   * - Branch beside the root (kept), at ``189d2ea``
     - 1,680
     - 1,055
     - 4,724
     - 140 to 144 ps
   * - Branch from the trunk's end
     - 682
     - 1,962
     - 4,840
     - 132 ps
   * - The same, branch built for 20 ps slew
     - not counted
     - not counted
     - 5,687
     - skew 71 ps

Sharing the trunk cut the output class by 60%, but the branch's long wires
do not scale with the corner as the partition's own tree does, so the lead
set at SS fell to 132 ps at FF and the input class doubled. Neither attempt
was kept. The remaining boundary buffers pay for the derates on two
unshared clock paths, and the shift and register classes for the skew
between neighbouring flops.

A separate cause was found at the partition during the rebudget: the repair
after global routing padded 1,283 ends for eight that missed by up to
1.6 ps. It now pads only the ends that miss.

Crosstalk buffering
-------------------

The layout tool's repair after global routing sharpens the edges of nets
into or over hardened blocks (1,744 nets; 1,482 buffers in 1,440 nets
together with the slew repairs). No option of the repair turns this off. A
run with the tool's sign-off aim set to count no coupling still sharpened
1,706 nets and added 1,461 buffers, so the setting was not kept, and the
buffering stays on. The top routes clean and meets timing with it.

The kit's memory abstract
-------------------------

The layout reads a copy of the ``fakeregfile_128x64`` abstract whose M4
supply stripes start at 0.096 um instead of 0.048 um. With the kit's own
abstract the current partition routes with 491 markers (227 metal spacing,
107 shorts, 95 end-of-line keep-out, 48 end-of-line spacing, 13 cut
spacing, 1 corner), against none with the copy; run 05 gave 778. The copy
is kept, as an exception in the plan (section Memories) and the integration notes.

Flat timing and the top's outputs
---------------------------------

Flat timing failed hold at the top's scan outputs by up to 3.6 ps at FF.
There the register nearest the mean clock arrival, from which an output
counts, lies inside a partition and shares no clock path with the top's
registers, so the derates take some 20 ps more than in the top's own
timing, where no output met hold by less than 43 ps. The layout mode now asks
15 ps more hold of every output. Flat timing then passed at SS and FF in
both modes, the worst hold being +0.4 ps at ``scan_out[17]``. A larger
margin for all ends (10 ps in the routed repair) added 1,383 hold buffers
and was not kept.

Whole sign-off run of the top
-----------------------------

``signoff run signoff/cmp_top.toml`` on the top at ``9f640a5``, with the
partition of run 09, took 22 minutes. It passed 26 checks and failed four::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  goals        4 of 4 items passed
  FAIL  lvs          1 of 3 items passed
        fail gds/cells: 1 cells differ between the GDS and the database: cmp_part is not drawn as in its library
  FAIL  drc          2 of 3 items passed
        fail gds/cells: 1 cells differ between the GDS and the database: cmp_part is not drawn as in its library
        note: the deck ran on 420 of the die's 2100 windows
  FAIL  levels       0 of 1 items passed
        fail cmp_part: no run of its own has judged this GDS
  FAIL  record       17 of 18 items passed
        fail power_mw: 18.898, recorded as 386.88 (within 7.74)

Setup was +22.1 ps and hold +6.3 ps. The rule deck itself raised no marker
outside the classes that stock blocks break, so the M4.W.3 markers were
gone. The three other failures have one cause, the partition's memory pins
drawn in the top's copy alone, mended at ``73854c7``. The power figure
leaves out the partitions when no run of their own matches, as here. The
run's folder was emptied later by a stray start of the command, so its
lines above come from the run's log.
