Run 15: make signoff from a clean checkout, first attempt
=========================================================

``make signoff THREADS=8`` in a fresh clone of commit ``ba9f97a`` with an
empty ``build/`` took 29 minutes 48 seconds: both levels from synthesis to
GDS, the hand-off views with the view check and flat timing, the sign-off
command at each level with ``--record``, and every project check with its
planted faults. It ended with exit 2, because the top did not pass::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL cmp_top (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
        fail setup/func/SS: -0.006744 ns (at least 0), pat_mask[23] to u_part0/pat_mask[23]; 6 of 13035 endpoints miss, by 0.02248 ns in all
        fail hold/func/FF: -7.7e-05 ns (at least 0), pat_valid to u_tag_line.tag_in[16]$_DFF_P_/D; 1 of 13033 endpoints miss
        fail drop/VDD: 2.6243 % (at most 2), 18.4 mV at u_part0 (129.071, 117.008)
        fail drop/VSS: 2.9491 % (at most 2), 20.6 mV at u_part3 (348.998, 266.229)

The partition passed with +33.6 ps of setup, +2.0 ps of hold at FF, 0.45%
and 0.51% of drop, 29 of 30 mutants and a die of 32,381 um2 against the
32,500 um2 goal. The top passed drc and lvs with the partition's memory
pins in both GDS files, and the scan flush, four-state, floorplan, target,
view and flat timing checks all passed, each of them also failing on its
planted faults. Flat timing gave +24.6 ps of setup at SS and +3.1 ps of
hold at FF.

Static drop
-----------

This was the first top run since run 11 whose ir check counted the
partitions' current: the top's power was 386.6 mW here, against 18.9 mW in
run 13, where the partitions had no matching run of their own, and the
``--only ir`` runs of run 13 left them out alike. The figures of run 13's
grid study therefore hold for the top's own cells only. With the
partitions drawing 92 mW each, the worst nodes are the partitions. Each
attempt below was built whole and judged by sign-off's ir check with the
partitions' run beside it, and by its slack check:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Setup into the far row (sign-off)
   * - M8 1.6 um every 12.5 um (run 15)
     - 2.62%
     - 2.95%
     - -6.7 ps, +2.4 ps once mended as below
   * - M7 column straps twice as dense
     - 2.18%
     - 2.47%
     - the flow alone: -4.7 ps
   * - M8 every 6.25 um
     - under 2%
     - 2.01%
     - the flow alone: +1.4 ps
   * - M8 2.0 um every 6.25 um
     - 1.66%
     - 1.80%
     - -27 to -33 ps
   * - M9 every 25 um
     - 2.19%
     - 2.06%
     - -32 ps
   * - M7 0.16 um wide for the crossing stretch
     - not run
     - not run
     - global routing detoured 112 slices, slews up to 830 ps
   * - M8 2.0 um every 6.25 um, slices spaced as in run 16, partitions
       clocked 35 ps late, BUFx24 crossing drivers
     - not run
     - not run
     - global routing left 6 far-row slices over the 320 ps slew limit

Every mesh that met the limit lay over the crossing slices' M7 and raised
their load from about 28 fF to 45 fF, and the far row's pattern bits then
missed setup by more than the partitions' clock offset can give without
taking the hold of their inputs. The drop stays in ``signoff/pending`` with
the figures of this run.

Setup into the far row
----------------------

The pattern slices that cross the north row on M7 reach the south row's
pins about 707 ps after the mean clock. Two effects that the flow does not
see take more from them at sign-off: the derates on the unshared clock
paths of the port's reference register and the partitions' branch, and the
crosstalk between crossing bits that the router put on neighbouring tracks
over their whole 200 um (up to 60 ps on a net of 45 fF). The crossing
stretches now keep 0.096 um of spacing on M7, and the partitions are
clocked 18 ps after the top's registers (``block_lead_offset``). The layout
asks 36 ps more hold of every output and 10 ps more of the pattern tag than
sign-off, which flat timing's and sign-off's reference registers need. On
that layout sign-off's slack check passed with +2.4 ps of setup and +5.5 ps
of hold, and flat timing with +1.0 ps and +3.1 ps. Keep-out strips beside
the column straps were tried first and dropped: they cut the load next to
the straps but not the crosstalk between neighbours.
