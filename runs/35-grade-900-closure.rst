Run 35: closing the 900 ps grade
================================

Release 1.6's layout (run 34) timed at 900 ps with the 1,000 ps budgets
missed the partition's pattern budget by 66.1 ps (``pat_expect[78]``) and
the top's slice into ``u_part0`` by 53.6 ps; the top's own paths missed by
up to 14.5 ps (``u_accumulator`` into ``u_bin_queue``) and the partition's
own kept 60 ps. This run is the series of trials, each a full flow of one
or both levels at commits ``3ae89ef`` to ``e02efb1`` and the working
changes between them, that found the 100 ps. The figures are the flow's
own extraction read in the sign-off constraints at SS unless they say
flat, in which case they are ``make flat-timing`` at 900 ps.

What the paths showed
---------------------

The partition's pattern path at SS was its input buffer (22 ps), two
delay cells of hold padding (140 ps) and the register's setup (18 ps),
with the capture register clocked 53 ps before the reference register of
the input delay::

  0.7000    0.9779 v input external delay
  0.0222    1.0023 v input2727/Y (BUFx2_ASAP7_75t_L)
  0.0589    1.0612 v hold3702/Y (HB3xp67_ASAP7_75t_L)
  0.0812    1.1424 v hold3703/Y (HB4xp67_ASAP7_75t_L)
  1.2251 ^ pat_expect_q[78]$_DFF_P_/CLK      (reference 0.2779 + 1.0)

At FF the same bit kept 21.5 ps of hold over its -20 ps minimum, and the
256 pattern bits 9.3 to 21.5 ps: the padding, added on the estimates
before routing, was up to 20 ps too long at FF, and every ps of delay
cell at FF is some 2.3 ps at SS. The slice registers hang on the tree
without clock gates, which the mean of the gated registers outruns at FF
and lags at SS (sign-off's port skew: 14.2 ps before the mean at SS, 7.9
ps at FF).

At the top the far row's slice is a port buffer, some 200 um of M7 over
the near row and a channel buffer (24 + 88 ps), and the far row's inputs
kept 28 ps or more of hold at FF. The near row's short slices are padded
for the partition's hold.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - full flow at 900 ps on the first table (660 ps pattern)
     - partition pattern +29.1 ps but hold -14.5 ps at FF: the ECO kept
       40 ps of setup and left the slice unpadded
   * - B
     - a second ECO hold pass that keeps no setup margin
     - partition pattern -1.4 ps, hold +1.3 ps
   * - C
     - top: each partition's lead of its own, far row 54 ps later, slice
       pins padded on the routed wires alone, unneeded padding taken out
     - top slices +17.0, +47.5, +14.6, +45.5 ps at ``u_part0`` to
       ``u_part3``, tag +7.7 ps
   * - D
     - partition: slice registers on early branches (25 and 38 ps ahead)
       and padded on the routed wires alone (commit ``6ad86e0``)
     - partition +6.5 ps; flat: tag -13.2, ``u_part2`` -6.6, ``u_part0``
       -4.1 ps, flat's mean of all registers 22 ps after the top's
   * - E
     - crossing stretches twice as wide on M7
     - rejected: global route overflow 793, slews to 341 ps, slices
       -123 ps
   * - F
     - partition: early branches of delay cells, padding trimmed to the
       smallest cell
     - partition +9.8 ps, but the top's near row fell to -3.9 and +3.0 ps
       against the tighter view; reverted to buffers
   * - G
     - near row 20 ps earlier, to lower flat's reference
     - rejected: the partitions' outputs padded for hold at the stage
       registers, counter read path -223 ps after global route
   * - H
     - tag registers on an early branch of delay cells; far row 64 ps
       later than the near row
     - flat: tag -2.6, ``u_part2`` -1.1 ps, the rest +1.6 ps or more
   * - I
     - SLVT by slack in the top's ECO, partition inputs held 20 ps inside
       their budgets in the flow
     - top slices +44.5 to +46.0 ps; flat: tag -5.4 ps only
   * - J
     - tag branch fed from a net 135 ps ahead (lead 49.8 ps)
     - flat +3.4 ps setup, +3.1 ps hold; the flat run of the first table
       (Port budgets, section The 900 ps grade)
   * - K
     - second table (675 ps), partition SLVT and 36 ps slice lead
     - partition pattern +11.4 ps against 675 ps, hold +4.3 ps
   * - L
     - the tag branch brought back under 42 ps on the routed wires, top
       SLVT under 35 ps, the top's scan outputs held 18 ps longer (commit
       ``e02efb1``)
     - flat +2.6 ps setup and +2.7 ps hold at 900 ps, +102.6 ps setup at
       1,000 ps; the near row's slices at 688.0 and 675.6 ps against 675

Trial J's settings, which were not committed, are those of ``e02efb1``
with the first table, the partition without SLVT at a 30 ps lead, and the
tag branch's feed at 135 ps, unchecked on the routed wires. Its tag
registers led the mean by 49.8 ps at SS, over the 45 ps that sign-off
allows a port register at 900 ps, which trial L mends.

Not done
--------

Synthesis for delay was not tried, since no internal path needed it. The
cause of the flow's earlier reading of the top's far clock pins than
sign-off's (run 28) was not looked for; the margins stand. Trials A to K
were not signed off.
