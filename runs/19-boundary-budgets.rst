Run 19: every instance held to the second budgets
==================================================

Release 1.1 (run 18) signed off both levels, but two boundary figures of
its layout lay outside the partition's second budgets while flat timing
passed. ``make flat-timing`` now checks every pin of every instance against
the budget table, and the top was reworked until all four instances met it.

The check
---------

The flat runs write the arrival or required time at each partition pin,
and ``scripts/flat_timing/boundary.py`` compares them with
``signoff/cmp_part.budget.toml``. Each figure counts from the mean clock
arrival at the instance's own registers, midway between early and late,
with clock gates and macros left out, as the budgets count. An input gives
its latest arrival at SS and its earliest at FF, and an output the external
delay that the top needs, without the clock uncertainty. A figure outside
its budget fails the target unless ``signoff/pending`` lists it, and a
pending row with nothing under it fails too.

On the released layout the check failed with nine misses (commit
``ca1fea8``, which listed them as pending rows):

.. list-table:: Misses of the run 18 layout (ps)
   :header-rows: 1

   * - Instance
     - Group
     - Figure
     - Budget
   * - ``u_part2``
     - pattern, latest at SS
     - 740.4
     - 700
   * - ``u_part0``
     - response, earliest at FF
     - -14.5
     - -10
   * - ``u_part2``
     - ``rst_n``, ``cmp_*``, ``cfg_*``, ``cnt_*``, earliest at FF
     - 4.3, 2.5, -1.2, 3.0
     - 5
   * - ``u_part3``
     - ``cfg_*``, ``cnt_*``, earliest at FF
     - 1.8, 4.8
     - 5
   * - ``u_part0``
     - scan outputs in ``shift``, needed at SS
     - 2,515.8
     - 2,500

Port budgets (section After the rebudget) had counted run 18 with the
partitions clocked 18 ps after the top's registers. That is the flow's
target, set against the view's longest clock insertion. The partition's
mean register insertion is 228.2 ps at SS and 149.3 ps at FF, some 16 ps
shorter than the longest, so the measured offsets were -3.3 to +5.7 ps at
SS and +7.3 to +13.4 ps at FF. Counted so, the pattern slice into
``u_part2`` was 40 ps late rather than 28, and the east inputs, which the
document had not compared, were early too.

The path
--------

The slowest pattern bit into ``u_part2`` (``pat_expect[361]``) crossed the
north row and the 73 um corridor above it on one M7 stretch of about
240 um. From the port pin it took 24.4 ps in the port buffer
(``BUFx12f``, 36.4 fF), 68.6 ps of wire, at the end of which the slew was
205 ps, and 52.0 ps in the channel buffer, 152 ps in all. No hold buffer of
the top was on it. Inside the partition six hold buffers pad the bit, which
the partition's own budget of -20 ps asks for.

Trials
------

Each trial was judged at global route or at the routed layout with flat
timing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - M7 stretches of the crossing bits at 0.16 um, the next width that
       M7 allows, with and without the column moved
     - Global route overflow of 1,256 and 2,156 against 808, channel
       buffer slews up to 828 ps and setup at -262 ps at global route.
       Dropped.
   * - Port buffers of the crossing bits moved from the die edge to the
       edge of the partition crossed, columns as before
     - ``u_part2`` pattern 716.9 ps and ``u_part3`` response 674.3 ps.
       With the column moved as well, ``u_part0`` pattern rose to 711.8 ps.
       Dropped.
   * - East column against the north margin, corridor below it
     - ``u_part2`` pattern 683.6 ps. Kept.
   * - Budgets given to the flow as minimum delays when the constraints
       are read
     - Before the parasitics are estimated the partitions' clock pins
       read 85 ps instead of some 210 ps, so each stage padded the
       partition inputs some 8 ps too much, and the clock tree stage,
       with the partitions clocked 8 ps later than after routing, more.
       Near-row pattern slices reached 715 ps. Moved to the repairs.
   * - Minimum budgets at the ECO at the exact target
     - ``u_part3`` pattern 704.5 ps, from one hold buffer more than the
       budget needed. Kept for the register-driven pins only.
   * - Minimum budgets at the ECO less 5 ps for every pin
     - Pattern and response inside, east inputs up to 0.8 ps early.
       Kept for the port-driven pins only.

Fix
---

* The east column stands against the north margin
  (``flow/cmp_top/outline.tcl``). The far row's pattern bits now cross
  only the north row and one channel: ``u_part2``'s slowest bit takes
  24.1 ps in the port buffer (22.4 fF) and 59.2 ps over the wire and the
  channel buffer, 90 ps from the port pin. The response bits of
  ``u_part3`` take the corridor below ``u_part2`` and arrive at most
  595.2 ps, against 650.
* The flow reads the budget table and the partition's mean insertion
  (written by the views step), and gives every partition input a maximum
  delay at SS before the setup repairs of the clock tree and global route
  stages, and a minimum delay at FF before the ECO's hold repair, at the
  latest and earliest arrival that its budget allows
  (``flow/cmp_top/budgets.tcl``). Behind a top input port the minimum
  target is 5 ps lower, since flat timing counts the port delays from the
  mean over all registers, which at FF lies some 15 ps after the top's own.
* In the layout mode the scan outputs take 400 ps, so that the chain from
  ``u_part0`` reaches its port within the partition's shift budget, and
  outputs ask 48 ps more hold, for the partitions clocked about 20 ps after
  the top's registers at FF. The partitions' clock pins lead by the view's
  longest insertion less 8 ps instead of 18.
* The partition is not rebuilt. Its clock tree, global route and ECO stages
  were rerun with the new hooks and gave identical databases.

Results
-------

.. list-table:: Before and after, flat timing counted from each instance's registers (ps)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
     - Budget
   * - Pattern into ``u_part2``, latest
     - 740.4
     - 684.6
     - 700
   * - Pattern into ``u_part0``, latest
     - 695.7
     - 693.3
     - 700
   * - Response into ``u_part3``, latest
     - 592.4
     - 595.2
     - 650
   * - Response into ``u_part0``, earliest
     - -14.5
     - 8.3
     - -10
   * - East inputs, earliest of the four
     - -1.2
     - 10.0
     - 5
   * - Scan outputs of ``u_part0`` in ``shift``, needed
     - 2,515.8
     - 2,344.2
     - 2,500
   * - Flat setup at SS, worst
     - +1.0
     - +44.3
     - 0
   * - Flat hold at FF, worst
     - +3.1
     - +3.1
     - 0
   * - Top hold buffers
     - 3,376
     - 4,497
     - 

::

   boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows

The worst flat hold, +3.1 ps, lies inside the partitions in both runs
(``writeback_count_q[692]`` from bank 1 to bank 0). The top now pads its
own routes into the partitions: 1,419 of its hold buffers are on slices
from its input ports into partitions, against 360 in run 18, and 114 on
paths from its registers into partitions, against 27.

A trial sign-off of the top on this layout passed every check but the
record, whose figures had not yet been renewed (setup +27.9 ps, hold
+5.9 ps, drop 1.06% and 1.54%). Run 20 rebuilt the same layout from a
clean checkout and signed it off.
