Run 31: trial of spare groups in the top's channels, after release 1.5
======================================================================

Release 1.5's top (run 30) holds no spare group in the channels between
the partitions, whose logic lies up to 182 um from a group, with 4,043 of
its 25,783 logic cells over 50 um from one. Trial Q, built from commit
``b2a4450`` in a scratch copy of the checkout (``THREADS=8``, the top's
stages with 4 threads) and judged by the flow's report, flat timing at SS
and FF, ``make spares`` and ``signoff run signoff/cmp_top.toml --only
slack``, let the reach rule of ``flow/common/spares.tcl`` add groups of
gates alone, 2 um from the partitions, for the channel logic farther than
50 um from every group, passing over logic with no free point within
reach. The partition was unchanged.

.. list-table:: Trial Q against run 30
   :header-rows: 1

   * - Figure
     - Run 30
     - Trial Q
   * - Top spare groups
     - 28
     - 32 (4 added for reach)
   * - Logic cells over 50 um from a group
     - 4,043 of 25,783
     - 1,276 of 25,854
   * - Largest distance
     - 181.8 um
     - 180.5 um
   * - Hold buffers at the top
     - 1,901
     - 2,005
   * - Sign-off setup / hold at the top
     - +35.6 / +3.2 ps
     - +30.6 / +2.1 ps
   * - Pattern room, ``u_part0`` to ``u_part3``
     - 7.1, 48.6, 13.4, 40.2 ps
     - 4.0, 46.4, 12.8, 49.0 ps

Q takes the top's setup 4.1 ps under release 1.5's +34.7 ps aim and
``u_part0``'s pattern room under its 5.0 ps, so it is not taken; the
channels stay without spares (README, Open items). It is the third layout
with groups in the channels, after trials t1, t2 and A2 of run 25.
