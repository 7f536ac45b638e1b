Run 02: partition placement
===========================

The partition was floorplanned, given scan flops, placed and stitched
(``make cmp_part-stitch``).

.. image:: pictures/02-cmp_part-placed.png

The first placement put the response registers about 110 um north of the
south pins, into the slice channels. Fences now hold every port register in
a band beside its pins. The first east strip of 28.8 um held almost nothing
(1 to 5% local density) while the slice channels were at 48%, so its width
went into the channels, which will also take the hold buffers at the
counter macros' pins.

The layout SDC first gave ``scan_en`` a 600 ps input delay at 1 GHz, which
made the scan enable tree the worst path (-40 to -77 ps). ``scan_en``
changes only with the shift clock, so the layout flow now gives it three
cycles, which is the time that it has inside a 5 ns shift cycle. Sign-off
times those paths in shift mode and holds ``scan_en`` low in func.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Stitched, current
   * - WNS at SS, ideal clocks
     - +146.8 ps
     - +89.8 ps
   * - TNS
     - 0
     - 0
   * - Utilization
     - 51.3% floorplan, 53% placed
     - 51.7% floorplan, 53% placed
   * - Die
     - 205.36 x 157.68 um
     - 205.36 x 157.68 um

A trial global route, not part of the flow, used 16.6% of the tracks and
left 8 gcell edges one track over, in the slice channels beside the counter
macros' pin edges. Hold, the clock tree and routing were not run. The
macros' timing rests on their typical views, so the figures are estimates.
