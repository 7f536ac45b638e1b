Run 11: first whole sign-off of the top
=======================================

``signoff run signoff/cmp_top.toml --record`` on the top of run 10, with the
signed-off partition of run 09, at commit ``6b4b26d`` (33 minutes). It
passed 25 checks and failed four::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  FAIL  structure    5 of 6 items passed
        fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]
  FAIL  sdc          21 of 23 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 17 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 31.796 % (at most 2), 223 mV at u_part0 (129.071, 117.008)
        fail drop/VSS: 42.482 % (at most 2), 297 mV at u_part0 (132.998, 132.597)
  FAIL  drc          3 of 4 items passed
        fail rule/M4.W.3: 15126 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        note: the deck ran on 420 of the die's 2100 windows

The first two are mended: the slave answers OKAY or SLVERR only, so bit 0
of each response is listed as constant, and the scan data pins get 100 ps
outside shift, since sign-off reads a zero delay as no budget. The early
run passes with both.

The IR drop comes from the top's grid. Its M7 straps stand only outside
the columns that the crossing pattern and response slices use, and those
columns cover about 150 um of each partition's 205 um width. The
partitions' M6 supply pins then carry each partition's 92 mW sideways over
most of its width. The slices use two M7 tracks in every nine under the
bus columns, so narrow M7 straps between them are the planned fix; it was
not made in this session.

All 15,126 DRC markers lie inside the four partitions of the merged GDS
(4,203, 4,359, 2,198 and 4,366 in ``u_part0`` to ``u_part3``), while the
partition's own GDS passes the same deck. The merge, which lets the
partition's cells replace same-named cells of the top, is suspected of
pairing via cells of one level with the geometry of the other. Not yet
examined.

The IR and DRC items stand in ``signoff/pending``. Power was 4 x 91.9 mW
for the partitions plus the top's own, and the macros' share rests on their
typical views, so it is an estimate.
