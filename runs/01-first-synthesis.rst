Run 01: first synthesis of both levels
======================================

Both levels were synthesized at SS with the LVT cells and the macros'
typical views, registers kept under their RTL names (``make cmp_part-synth
cmp_top-synth``). The partition was also synthesized with a counter width
of 6 and 7, in copies of the checkout with only the package changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Width 6
     - Width 7
     - Width 8
     - Estimate
     - Locked ceiling
   * - ``cmp_part`` cells
     - 12,848
     - 14,462
     - 15,742
     - 20,000
     - 40,000
   * - ``cmp_top`` cells
     - 17,828
     - 17,828
     - 17,828
     - 13,000
     - 26,000
   * - Whole design
     - 69,220
     - 75,676
     - 80,796
     - 93,000
     - 

From ``build/cmp_part/reports/synth_results.txt`` and
``build/cmp_top/reports/synth_results.txt``::

  cmp_part: cells 15742, registers 3828, 4 clock gates, area 15487 um2 (2247 of cells)
  cmp_top:  cells 17828, registers 5541, 147 clock gates, area 6944 um2

The width is set to 8, the nearest to the estimate. The top's count is the
one after run 03's RTL changes; the first top netlist had 17,544 cells. The
top exceeds its estimate because the domain split needs about 1,000 full
adders. The whole design is 13% under the estimate, and nothing was added.
The locked figures are twice the estimates, and sign-off's size check
allows 1.5 times those, so this comparison with the estimates is the
project's own (review row R20).
