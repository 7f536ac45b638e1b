Run 06: first whole sign-off of the partition
=============================================

``signoff run signoff/cmp_part.toml`` on the routed partition of run 05,
before the testbench existed. Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (39.93, 88.16) in cmp_part,
        (134.43, 81.41) in cmp_part; stock blocks have none
        note: the deck ran on 68 of the die's 336 windows
  ERROR bench, coverage, mutants, gatesim, power, ir: the bench's files did not exist yet
  ERROR record: runs/signoff.csv has no row for cmp_part

Both markers sit in cells (an AO21x1 and an XOR2x2) where the router had
drawn M1 over the cell's own M1 pin, widening it over the cell's V0 cut.
The stock flow starts signal routing on M2. Both levels now route signals
from M2 (M2 to M6 in the partition and M2 to M7 at the top), which stays
inside the specification's layer range. The routed partition then had 0
router markers, setup +83.5 ps at SS and hold +10.9 ps at SS, and one scan
path at -1.0 ps of hold at FF, which run 07 mends.

The deck checks a sample of the die's windows, so a clean drc item rests on
that sample. Power and IR drop were not run, because they need the bench's
workload.
