Port budgets
============

The compare partition ``cmp_part`` is hardened once and placed four times,
so one set of port delays must hold for every instance. Every input of the
partition is registered next to its pin and every output comes from a
register. A path across the boundary is therefore cut at the pin into a
share outside the partition and a short share inside it. The outside share
of a port group is its budget. It stands as the port's external delay in
``constraints/cmp_part.sdc`` and as a sign-off limit in
``signoff/cmp_part.budget.toml``, which the partition's sign-off
configuration includes.

Budgets count from the mean clock arrival at the registers of the level
that is timed. The top's clock tree reaches each partition's clock pin
early by the partition's insertion delay, so that the mean arrival inside
every partition lines up with the top's own registers. The top keeps that
alignment within 15 ps on the hold side, and the minimum budgets below
allow for it.

Counting a budget
-----------------

For an input, the maximum budget is the latest arrival at the pin, and the
partition must reach its register within the rest of the cycle less the
setup uncertainty of 30 ps. For an output, the maximum budget is the time
that the top needs from the pin to its own register. The share that is
left to the partition is split into a target for its own path and a margin
of at least 50 ps. The margin covers the setup time of the port register,
its offset from the mean clock arrival and what the route estimates below
leave out.

The minimum budget is the earliest arrival at an input pin, or for an
output the earliest that the data may change at the pin (a negative value
asks the partition to hold the data past the clock edge). It comes from the
shortest route of the four instances at the fast corner, less the 15 ps of
clock alignment.

Floorplan routes
----------------

The routes follow the first floorplan: a top of about 505 x 410 um,
partitions of about 205 x 160 um, channels of 12 um, the west column 50 um
above the south edge to clear the PLL keep-out, and the east column near
the south edge with the corridor above it.

.. list-table:: Assumed partition places (um, lower left to upper right)
   :header-rows: 1

   * - Instance
     - Place
     - Outline
   * - ``u_part0``
     - south-west
     - (5, 50) to (210, 210)
   * - ``u_part1``
     - north-west
     - (5, 222) to (210, 382)
   * - ``u_part2``
     - south-east
     - (222, 5) to (427, 165)
   * - ``u_part3``
     - north-east
     - (222, 177) to (427, 337)

The pattern bits run on M7 from the north pins to each partition's north
edge, and the response bits from the south pins to each south edge. Those
of the far row cross the near row on M7 without repeaters. The response
bits of ``u_part0`` also run up to 40 um east and west below it, because
no wire may pass over the keep-out. The east-edge ports meet the top's
stage registers, which stand in the channel beside the west column and
beside the east strip for the east column, within about 60 um.

.. list-table:: Route lengths (um)
   :header-rows: 1

   * - Route
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - North pins to the pattern pins
     - 200
     - 28
     - 245
     - 73
   * - South pins to the response pins
     - 95
     - 222
     - 5
     - 177
   * - Stage register to an east-edge pin
     - 10 to 60
     - 10 to 60
     - 10 to 60
     - 10 to 60

Route delays
------------

Each route was timed in OpenSTA with the kit's LVT cells: the port's
driver, a ``BUFx4f_ASAP7_75t_L`` port buffer, the wire as ten RC sections
with the platform's M7 or M6 figures, and an ``SDFHx1_ASAP7_75t_L``
register at the far end. The figures have no derate. They are estimates
before layout, and the first synthesis will move the outlines.

.. list-table:: Estimated route delays (ps)
   :header-rows: 1

   * - Route
     - SS, latest
     - FF, earliest
     - Setup at SS, far end
   * - Pattern, 245 um (``u_part2``)
     - 95
     - 64
     - 48
   * - Pattern, 28 um (``u_part1``)
     - 28
     - 15
     - 28
   * - Response, 222 um (``u_part1``)
     - 86
     - 56
     - 45
   * - Response, 5 um (``u_part2``)
     - 21
     - 11
     - 27
   * - East edge, 60 um of M6
     - 37
     - 19
     - 36
   * - East edge, 10 um of M6
     - 22
     - 12
     - 27

The slow edge at the end of a long M7 route (190 ps at SS, within the
cells' limit of 320 ps) adds about 20 ps to the setup time of the port
register. The partition's own timing sees a sharp edge from its driver,
so this cost is counted in the top's route. The stage register's
clock-to-output is 50 ps at SS and 25 ps at FF, and its hold time at FF is
about 3 ps.

First budgets
-------------

The table gives the external delays in ps at ``clk_core`` (1,000 ps) in
``func``. The inside target and the margin make up the rest of the cycle
with the setup uncertainty.

.. list-table:: First port budgets of ``cmp_part``
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Maximum
     - Minimum
     - Inside
     - Margin
   * - Pattern slice
     - ``pat_expect``, ``pat_mask``
     - in
     - 700
     - 0
     - 220
     - 50
   * - Response slice
     - ``rsp_valid``, ``rsp_data``
     - in
     - 500
     - 0
     - 400
     - 70
   * - East inputs
     - ``rst_n``, ``cmp_valid``, ``cmp_armed``, ``cmp_word``,
       ``cfg_round_trip``, ``cnt_req``, ``cnt_addr``, ``cnt_clear``
     - in
     - 600
     - 5
     - 300
     - 70
   * - East outputs
     - ``sum_valid``, ``sum_count``, ``sum_first``, ``sum_error``,
       ``sum_overrun``, ``cnt_rdata``, ``cnt_rvalid``, ``cnt_busy``
     - out
     - 550
     - -20
     - 350
     - 70
   * - Scan enable
     - ``scan_en``
     - in
     - 0
     - 0
     - 970
     -
   * - Scan inputs
     - ``scan_in``
     - in
     - 600
     - 5
     - 300
     - 70
   * - Scan outputs
     - ``scan_out``
     - out
     - 550
     - -20
     - 350
     - 70

Pattern slice
   The specification gives 550 ps outside the top. The longest route
   (``u_part2``) takes 100 ps with the 5% derate and 20 ps more of setup
   for its slow edge, so 150 ps of top route leaves 30 ps for jogs and
   extraction. The maximum is 700 ps. The shortest route (``u_part1``)
   arrives 14 ps after the edge at FF with the early derate, which the
   clock alignment takes up, so the minimum is the top's own, 0.

Response slice
   The specification gives 350 ps outside the top. The longest route
   (``u_part1``) takes 90 ps with the derate and 17 ps of setup for its
   edge, within the same 150 ps of top route. The maximum is 500 ps. The
   shortest route (``u_part2``) arrives after 10 ps at FF, so the minimum
   is again 0.

East inputs
   These ports come from the top's stage registers. Clock-to-output and
   60 um of route take about 90 ps at SS, so 600 ps leaves the top room to
   move the stages and add repeaters. At FF the earliest arrival is 23 ps
   of clock-to-output with the early derate and 1 ps of route, less the
   15 ps of alignment. That is 9 ps, and the budget is 5 ps. ``rst_n`` is
   a registered copy of the core reset and is timed like any other of
   these inputs.

East outputs
   These ports go to the top's stage registers. The route and the stage's
   setup take about 75 ps at SS, well inside 550 ps. The stage register
   needs about 3 ps of hold at FF, a short route gives about 1 ps, and the
   clock alignment adds 15 ps. The partition must therefore hold its
   outputs for 17 ps after the edge, and the budget asks for 20 ps (a
   minimum of -20 ps).

Scan ports
   In ``func`` the scan data pins carry no test data and are budgeted as
   east-edge ports. ``scan_en`` changes only between shift and capture,
   and it is held in both sign-off modes. Outside ``shift`` it has a
   maximum of 0, which gives the whole cycle to the buffer tree that
   reaches every scan flop and clock gate. The setup time at a scan
   enable pin alone was 57 to 83 ps at SS in the first placement. In
   ``shift`` every clock runs at 5,000 ps. The specification gives
   2,000 ps outside the top, and the top
   route to the west column through the corridor, with its repeaters, is
   allowed 500 ps, so every scan pin has a maximum of 2,500 ps. That leaves
   2,470 ps inside. The minimum is 0 for ``scan_en`` and ``scan_in`` and
   -20 ps for ``scan_out``, as for the other outputs.

The partition's other ports keep their ``func`` delays in ``shift``.

Flat run of record
------------------

Both levels were timed flat with their extracted parasitics on the top
that passed sign-off with the first budgets (run 13, commit ``9f640a5``).
The figures below are counted from the mean clock arrival at the top's own
registers (558.1 ps at SS, 358.6 ps at FF). For inputs they are the latest
data arrival at the partition pins at SS and the earliest at FF. For
outputs they are the external delays that the top's capture needs, taken
from the required times at the pins, with the top's clock uncertainty
(30 ps setup, 8 ps hold) removed. Slacks are those of the paths through
each group's pins, in ``func``.

.. list-table:: Boundary of each instance before the rebudget (ps)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - East in latest / earliest
     - East out max / min needed
     - Worst setup / hold slack
   * - ``u_part0``
     - 681.6 / 24.3
     - 509.0 / -2.9
     - 211.1 / 21.3
     - 219.8 / -23.2
     - 78.0 / 14.5
   * - ``u_part1``
     - 664.1 / -3.6
     - 611.4 / 27.0
     - 216.0 / 23.1
     - 225.4 / -28.9
     - 107.5 / 16.7
   * - ``u_part2``
     - 699.4 / 33.2
     - 572.1 / 2.2
     - 216.1 / 16.2
     - 205.5 / -20.6
     - 67.0 / 21.1
   * - ``u_part3``
     - 645.3 / -15.6
     - 632.3 / 19.4
     - 178.6 / 12.9
     - 211.7 / -15.5
     - 135.6 / 9.7

The scan pins in ``func`` reached 570.8 ps at the latest and -0.3 ps at the
earliest (``u_part3``), and ``scan_out`` of ``u_part0`` needed 594.5 ps
outside. In ``shift`` the latest scan input was 2,470.8 ps and the largest
external need of ``scan_out`` 2,494.5 ps, both within 2,500 ps, and the
earliest scan input -0.3 ps. Every slack was positive, but four figures lay
outside the first budgets: the response slice arrived up to 132 ps later
than its 500 ps, the pattern and response slices and the scan inputs up to
15.6 ps earlier than their minimum, and the top needed the east outputs held
up to 28.9 ps against the 20 ps asked. The flat slacks held only because
the partition's own paths had margin beyond its budgets.

Second budgets
--------------

The second table is derived once from that run. A maximum input budget is
the latest measured arrival over the four instances, rounded up. A minimum
input budget is the earliest measured arrival, rounded down to 5 ps, less
5 ps for the spread between layouts. An output's maximum is the largest external need plus at
least 50 ps, and its minimum the largest hold need plus 6 ps. What the
east-edge groups gained, since their stage registers stand within 60 um, is
given to the partition's own paths. No budget is looser than the flat run
supports, and the top's port limits from the specification are unchanged.

.. list-table:: Port budgets of ``cmp_part`` (ps), first and second
   :header-rows: 1

   * - Group
     - First max / min
     - Measured
     - Second max / min
   * - Pattern slice
     - 700 / 0
     - 699.4 / -15.6
     - 700 / -20
   * - Response slice
     - 500 / 0
     - 632.3 / -2.9
     - 650 / -10
   * - East inputs
     - 600 / 5
     - 216.1 / 12.9
     - 300 / 5
   * - East outputs
     - 550 / -20
     - 225.4 / -28.9
     - 300 / -35
   * - Scan inputs, ``func``
     - 600 / 5
     - 570.8 / -0.3
     - 600 / -10
   * - Scan outputs, ``func``
     - 550 / -20
     - 594.5 / above 0
     - 650 / -20
   * - Scan inputs, ``shift``
     - 2,500 / 0
     - 2,470.8 / -0.3
     - 2,500 / -10
   * - Scan outputs, ``shift``
     - 2,500 / -20
     - 2,494.5 / above 0
     - 2,500 / -20

The pattern slice keeps its maximum, which the longest route (``u_part2``)
now uses to within 1 ps. The response slice takes the 150 ps more that its
crossing routes need, and the east inputs and outputs give back 300 and
250 ps that the stage registers never used. The minimum budgets grow more
negative, so the partition pads its inputs and holds its outputs for what
the top's shortest routes and its clock alignment really give. A first
draft took 10 ps off the earliest arrivals. Its pattern minimum of -25 ps
padded the pattern inputs so far that the top missed setup into
``u_part2`` by 0.5 ps in the flow, and the 5 ps of the table left the top
16.1 ps (run 14).

After the rebudget
------------------

Every instance of the released layout is held to the second budgets by
``make flat-timing``, which compares the time at each partition pin with
the budget table. A figure counts from the mean clock arrival at the
instance's own registers, midway between early and late, as the budgets
count. An input gives its latest arrival at SS and its earliest at FF. An
output gives the external delay that the top needs, without the clock
uncertainty, which the partition's constraints add again. A figure outside
its budget fails the check unless ``signoff/pending`` lists it.

The partitions' clock pins lead the top's registers by the view's longest
clock insertion less 13 ps, trimmed to within 1 ps on the routed wires. The
mean insertion of the partition's registers is about 16 ps shorter than
the longest (229.4 ps at SS, 148.3 ps at FF), so the partitions' registers
are clocked within 3 ps of the top's at SS and 9 to 11 ps after them at FF
(run 22). Release 1.1 had aimed at 18 ps with the longest insertion and
counted its figures with that offset. Measured from each instance's
registers, its pattern slice into ``u_part2`` arrived at 740.4 ps and nine
figures lay outside the second budgets (run 19).

The top now meets every budget by its layout. The east column stands
against the north margin, so the far row's pattern bits cross only the
north row, and the layout flow holds each partition input to the latest
and earliest arrival that its budget allows (Integration notes, section
Partition budgets in the flow).

.. list-table:: Boundary of each instance after the rebudget, from its own registers (ps, run 22)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - East in latest / earliest
     - East out max / min needed
     - Worst setup / hold slack
   * - ``u_part0``
     - 693.5 / 22.4
     - 491.4 / 3.3
     - 209.7 / 10.1
     - 239.9 / -21.2
     - 47.2 / 7.8
   * - ``u_part1``
     - 652.3 / -5.4
     - 555.1 / 24.4
     - 221.4 / 11.1
     - 218.1 / -18.8
     - 85.0 / 11.1
   * - ``u_part2``
     - 689.5 / 17.9
     - 543.6 / 7.3
     - 187.5 / 9.4
     - 216.2 / -24.1
     - 49.7 / 9.6
   * - ``u_part3``
     - 666.3 / -7.8
     - 589.9 / 32.2
     - 188.0 / 8.7
     - 228.9 / -20.3
     - 85.5 / 9.6

Release 1.4 changed the partition's counters by an ECO on this layout
(run 23). The top is release 1.3's, and the partition keeps its pins and
budgets, but its registers' mean clock arrival, from which every figure
counts, is 2.8 ps later at SS and 0.9 ps later at FF in flat timing. Every
figure moved by 3 ps or less, and all stay inside the budgets:

.. list-table:: Boundary of each instance in release 1.4, from its own registers (ps, run 24)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - East in latest / earliest
     - East out max / min needed
     - Worst setup / hold slack
   * - ``u_part0``
     - 693.0 / 21.9
     - 490.9 / 2.8
     - 206.9 / 9.1
     - 242.3 / -20.3
     - 47.2 / 5.4
   * - ``u_part1``
     - 651.7 / -5.9
     - 554.6 / 23.9
     - 218.6 / 10.2
     - 220.9 / -17.9
     - 85.0 / 8.4
   * - ``u_part2``
     - 688.9 / 17.5
     - 543.1 / 6.9
     - 184.7 / 8.5
     - 219.2 / -23.2
     - 49.7 / 6.9
   * - ``u_part3``
     - 665.8 / -8.2
     - 589.5 / 31.8
     - 185.2 / 7.8
     - 231.7 / -19.5
     - 85.5 / 10.5

Flat timing closes at SS and FF in both modes with the one partition
netlist and constraint set: +47.2 ps of setup at SS and +3.2 ps of hold at
FF, the latter inside the partitions (run 22). The pattern slices keep
6.5 ps or more to their 700 ps and the response slices 60.1 ps to their
650 ps. The scan pins are inside their budgets in both modes (the output of
``u_part0`` needs 2,294.8 ps in ``shift``, against 2,500).

Release 1.5 builds both levels again by the full flow, on the same
floorplans, pins, constraints and budgets, with spare cells, and clocks the
partitions 3 ps later against the top's registers (``block_lead_offset``
16). In flat timing the partitions' registers are clocked 2.0 ps before to
1.1 ps after the top's at SS and 8.0 to 8.7 ps after them at FF, and every
figure stays inside the budgets:

.. list-table:: Boundary of each instance in release 1.5, from its own registers (ps, run 30)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - East in latest / earliest
     - East out max / min needed
     - Worst setup / hold slack
   * - ``u_part0``
     - 692.9 / 23.6
     - 487.6 / 4.6
     - 188.7 / 14.1
     - 190.6 / -25.0
     - 45.7 / 10.3
   * - ``u_part1``
     - 651.4 / -4.2
     - 547.3 / 25.5
     - 235.3 / 13.7
     - 206.4 / -25.3
     - 86.1 / 10.5
   * - ``u_part2``
     - 686.6 / 18.1
     - 511.5 / 6.8
     - 178.2 / 11.4
     - 195.4 / -18.4
     - 50.9 / 15.1
   * - ``u_part3``
     - 659.8 / -6.6
     - 588.4 / 32.0
     - 191.4 / 10.1
     - 179.0 / -16.6
     - 88.4 / 13.4

Release 1.5's flat timing gives +45.7 ps of setup at SS and +3.5 ps of hold
at FF (run 30); the pattern slices keep 7.1 ps or more to their 700 ps and
the response slices 61.6 ps to their 650 ps.

The 900 ps grade
----------------

The 900 ps grade runs ``clk_core`` at 0.9 ns and ``clk_axi`` at 1.8 ns on
the same layout. The external delays at the top's pins are the 1,000 ps
grade's, since the parts outside the pins do not get faster with the
clock, so the partition's share of every input path shrinks by 100 ps
unless the top's share shrinks with it. Hold budgets do not depend on the
period, so the grade has a table of maximums only, and its minimums are
the second table's of the 1,000 ps grade. A change of the partitions'
clock arrival is paid for at the top, by padding or by the clock, never
by a lower minimum.

First budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first table is derived from release 1.6's floorplan, whose outline,
pins and pin order the grade keeps. Each maximum is the latest arrival
that the top can give on that floorplan with the grade's plan for the
slice (Brackley-CMP plan, section The 900 ps grade), counted from the
partition's mean clock arrival:

* Pattern slice: 550 ps outside the die and the longest route, the far
  row's crossing of the near row, which arrived at 693.5 ps in release
  1.6. Clocking the far row's partitions some 40 ps later than the top's
  registers takes that to about 653 ps, and the rest of the plan a few ps
  more. The budget is 660 ps, which leaves the partition 210 ps inside.
* Response slice: 350 ps outside and the crossing of the far row, 588.4 ps
  at ``u_part3`` in release 1.6. The budget is 620 ps.
* East inputs, scan inputs and scan outputs keep the 1,000 ps grade's
  maximums (300, 600 and 650 ps), which release 1.6 met with 60 ps or more
  to spare; east outputs keep 300 ps.

Flat timing against the first budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels closed against the first table in the flow and were timed
flat at 900 ps with their extracted parasitics, at SS and FF in both modes
(run 35, trial J, whose settings the run record lists).
Flat setup was +3.4 ps at SS and hold +3.1 ps at FF. The figures count from
each instance's own registers.

.. list-table:: Boundary of each instance before the grade's rebudget (ps, run 35)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - Worst input setup at SS
   * - ``u_part0``
     - 662.8 / -5.4
     - 532.0 / 13.3
     - 10.4
   * - ``u_part1``
     - 645.3 / -2.2
     - 576.0 / 40.3
     - 20.7
   * - ``u_part2``
     - 668.9 / -5.2
     - 522.6 / 12.8
     - 5.2
   * - ``u_part3``
     - 671.6 / 5.4
     - 627.0 / 47.3
     - 3.4

Over the four instances the east inputs arrived at 241.0 ps at the latest
and 8.1 ps at the earliest, the east outputs needed 257.1 ps outside, the
scan inputs in ``func`` arrived at 460.3 ps and the scan outputs needed
414.0 ps. The pattern slices of three instances and the response slice of
``u_part3`` lay outside the first table, by up to 11.6 and 7.0 ps.

Second budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second table is derived once from that run by the method of the
1,000 ps grade's: an input's maximum is the latest measured arrival,
rounded up to 5 ps, and an output's the largest external need plus at
least 50 ps. No maximum that the run left unused is tightened.

.. list-table:: Port budgets of ``cmp_part`` at 900 ps (ps), first and second
   :header-rows: 1

   * - Group
     - First max
     - Measured
     - Second max
     - Min, both grades
   * - Pattern slice
     - 660
     - 671.6
     - 675
     - -20
   * - Response slice
     - 620
     - 627.0
     - 630
     - -10
   * - East inputs
     - 300
     - 241.0
     - 300
     - 5
   * - East outputs
     - 300
     - 257.1
     - 310
     - -35
   * - Scan inputs, ``func``
     - 600
     - 460.3
     - 600
     - -10
   * - Scan outputs, ``func``
     - 650
     - 414.0
     - 650
     - -20
   * - Scan, ``shift``
     - 2,500
     - 2,360.3 in, 2,314.0 out
     - 2,500
     - -10 in, -20 out

The table stands in ``signoff/cmp_part_g900.budget.toml`` and in the
partition's constraints at ``GRADE`` 900. The partition then closed
against it with 11.4 ps to spare on the pattern slice, and the top against
it, holding every partition input 20 ps inside its maximum in the flow.

After the rebudget
~~~~~~~~~~~~~~~~~~

The released layout is timed flat at both grades by ``make flat-timing``
(run 36), and each grade's boundary check holds every instance to that
grade's table.

.. list-table:: Boundary of each instance after the grade's rebudget, at 900 ps (ps, run 36)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - Worst setup at SS, in / out
     - Worst hold at FF, in / out
   * - ``u_part0``
     - 668.7 / -0.7
     - 531.7 / 15.7
     - 20.4 / 315.0
     - 13.6 / 17.9
   * - ``u_part1``
     - 675.6 / 6.6
     - 573.3 / 38.0
     - 12.5 / 300.9
     - 15.7 / 16.5
   * - ``u_part2``
     - 672.7 / -3.4
     - 556.5 / 12.8
     - 14.4 / 442.0
     - 16.9 / 18.2
   * - ``u_part3``
     - 688.0 / 0.2
     - 627.7 / 40.6
     - 2.6 / 494.1
     - 21.9 / 16.4

Flat timing closes at 900 ps with +2.6 ps of setup at SS and +2.7 ps of
hold at FF. Two figures lie outside the second table: the near row's
pattern slices reach ``u_part3`` at 688.0 ps and ``u_part1`` at 675.6 ps.
The top pads the near row's short slices for the partition's hold, and
that padding comes after the flat run from which the table was derived.
Both stand in ``signoff/pending``; the partition's own paths keep the
slack that closes them flat. At 1,000 ps every instance lies inside the
grade's second table (boundary PASS).

On release 1.7.1's layout (run 40: the top's ECO trades padded slices'
hold buffers for faster masters), the same check reads:

.. list-table:: Boundary of each instance after the grade's rebudget, at 900 ps (ps, run 40)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - Worst setup at SS, in / out
     - Worst hold at FF, in / out
   * - ``u_part0``
     - 669.6 / -5.0
     - 541.6 / 10.1
     - 14.1 / 250.0
     - 14.8 / 21.2
   * - ``u_part1``
     - 673.3 / -4.9
     - 558.4 / 38.5
     - 14.0 / 277.9
     - 14.5 / 16.2
   * - ``u_part2``
     - 677.7 / -4.4
     - 573.6 / 9.9
     - 8.2 / 418.9
     - 13.8 / 20.2
   * - ``u_part3``
     - 674.3 / 0.9
     - 582.6 / 43.7
     - 15.8 / 422.5
     - 21.4 / 16.5

Flat timing closes at 900 ps with +8.2 ps of setup at SS and +3.1 ps of
hold at FF. One figure lies outside the second table, pending: the
pattern slices reach ``u_part2`` at 677.7 ps.
The top pads the slices for the partition's hold as the top's own sign-off
reads it, from the top's registers, which at FF lie some 22 ps before the
mean over all registers from which flat timing counts; the partition's own
paths keep the slack that closes them flat. At 1,000 ps every instance
lies inside the grade's second table (boundary PASS).

On release 1.8's layout (run 43: one extraction, the top's clock chain
rebuilt for both corners, the margins measured), every figure is inside
the second table at both grades:

.. list-table:: Boundary of each instance after the grade's rebudget, at 900 ps (ps, run 43)
   :header-rows: 1

   * - Instance
     - Pattern latest / earliest
     - Response latest / earliest
     - Worst setup at SS, in / out
     - Worst hold at FF, in / out
   * - ``u_part0``
     - 674.5 / 1.5
     - 484.6 / -2.7
     - 8.1 / 268.1
     - 15.1 / 3.6
   * - ``u_part1``
     - 644.1 / -0.7
     - 555.6 / 42.9
     - 32.5 / 285.4
     - 25.0 / 19.3
   * - ``u_part2``
     - 668.2 / -5.4
     - 527.9 / -6.3
     - 14.6 / 415.8
     - 13.8 / 4.1
   * - ``u_part3``
     - 641.7 / -2.5
     - 576.3 / 48.2
     - 38.4 / 316.5
     - 19.7 / 19.0

Flat timing closes at 900 ps with +8.1 ps of setup at SS and +3.1 ps of
hold at FF, and ``signoff/pending`` is empty. The near row, now clocked
19 to 26 ps before its partners at FF, pads its slices far less, and its
pattern slices came 29 to 33 ps earlier; the far row's outputs keep 3.6
and 4.1 ps of hold at FF, since the far row lags its partners there by 11
to 13 ps (43 to 50 in release 1.7.1), and the stage registers that they
feed no longer carry the old extraction's 13 ps of extra hold
uncertainty.

Top-level ports
---------------

The top's budgets are the specification's external delays, counted from
the mean arrival at the top's registers. Two additions are needed to time
every port in both modes. In ``func`` the scan data pins carry nothing and
take 100 ps in both directions, against ``clk_core`` and ``clk_axi``, and
``scan_en`` takes 0 for the reason given for the partition. In ``shift``
the functional ports keep their ``func`` delays. The top's sign-off
configuration therefore carries port limits for these two cases beside
the specification's.

The layout flow's own mode differs in these ways, which sign-off never
reads. Every output asks 52 ps more hold, because in flat timing an output
can count from a register inside a partition, which shares no clock path
with the top's registers. Since release 1.8 the ``clk_core`` inputs ask
8 ps more hold, since flat timing's reference lay 3.8 to 4.1 ps before the
top's at FF (runs 41 to 43), and the pattern tag 20 ps more setup, since it
lay 12.2 to 14.9 ps after the top's at SS; ``clk_axi``'s inputs and the
paths between the clocks ask no more than sign-off, since the flow now
reads sign-off's own extraction (until release 1.7.1 the inputs asked 4 ps
and the paths between the clocks 12 ps more, for that extraction's
error). The scan outputs take all but 600 ps of the cycle, so that a
partition's chain reaches its port within the 2,500 ps that the
partition's shift budget leaves outside it, once the port's own 2,000 ps
are spent. The
partition's own layout mode asks its slice and east inputs for 3 ps more
hold than its budgets, for the same reason.

The resets ``rst_core_n`` and ``rst_axi_n`` have no budget. Every path
from them is bounded by a maximum delay of 1,000 ps and has no hold check.
Note that a path from a reset pin to an AXI output, such as a READY output
gated by the reset pin itself, ends at an output delay of 900 ps, which
counts inside the bound. Such a path has 100 ps from pin to pin, so its
gate and both pin buffers must stand together at the east edge. Gating
with the synchronized resets avoids the path.

Constraint files and modes
--------------------------

Each level has one constraint file, ``constraints/cmp_part.sdc`` and
``constraints/cmp_top.sdc``, read in every mode and at both grades. The
mode comes from ``SIGNOFF_MODE``, as a Tcl variable or from the
environment. Without it, the file gives the layout flow's setting, which
has the functional clocks and leaves ``scan_en`` free so that hold repair
covers the shift paths too. The grade comes from ``GRADE`` (1000 or 900)
the same way and sets the functional periods and the partition's maximum
budgets; without it the file gives the 1,000 ps grade. The layout flow runs
at 900.

.. list-table:: Settings by mode
   :header-rows: 1

   * - Setting
     - No mode (layout)
     - ``func``
     - ``shift``
   * - ``clk_core`` period (ps)
     - the grade's, 900 in the flow
     - 1,000 or 900
     - 5,000
   * - ``clk_axi`` period (ps)
     - twice the core's
     - 2,000 or 1,800
     - 5,000
   * - ``scan_en``
     - free
     - 0
     - 1
   * - Top ``scan_en``, maximum (ps)
     - 0, setup over three cycles
     - 0
     - 2,000
   * - Top ``scan_in``, ``scan_out``, maximum (ps)
     - 100
     - 100
     - 2,000
   * - Partition ``scan_en``, maximum (ps)
     - 500, setup over three cycles
     - 0
     - 2,500
   * - Partition ``scan_in``, ``scan_out``, maximum (ps)
     - 600, 650
     - 600, 650
     - 2,500

The partition's timing views are written with ``TIMING_VIEWS`` set to 1,
which leaves out the input drivers, because a view would otherwise count
the clock driver's delay into every arc. The port delays take a reference
pin only once the clock tree is built, so the flow reads the file again
after the tree with ``clock_tree_built`` set to 1.

In the layout flow ``scan_en`` is free at the functional clock, so its
setup is given three core cycles, the time that it has inside a 5 ns shift
cycle, and its hold is counted on the capturing clock. Sign-off never reads
that multicycle path, since it holds ``scan_en`` in func and times it at
5 ns in shift. A zero delay on the top's scan data pins outside shift reads
to sign-off as no budget, so they have 100 ps.

Flat timing against the first budgets
-------------------------------------

The partition was signed off against the first budgets (run 09) and the
two levels were timed flat with their own parasitics (run 10). Every
figure is met at SS and FF in both modes. The worst boundary slack is 71.7
ps of setup on ``u_part2``'s inputs at SS and 6.4 ps of hold on
``u_part3``'s inputs at FF, and the outputs keep over 330 ps of setup. The
rebudget from this run, which moves the unused output margin to the inputs
and sets the minimum budgets from the measured shortest routes, has not
been made yet, so this document holds the first table only.
