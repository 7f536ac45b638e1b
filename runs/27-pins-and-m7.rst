Run 27: release 1.5 trials, release 1.4's pins, the spares' power and M7
=========================================================================

After run 26 this record covers the trials that set release 1.5's last
inputs, built as in run 25 (``THREADS=8``, the top's stages with 4
threads) in the checkout's build or in scratch copies, and judged by the
flow's report, ``make flat-timing`` at SS and FF, ``make spares`` and trial
sign-offs with ``--out`` folders of their own (``--only power,slack``).
It ends with a ``make signoff`` from a clean clone of commit ``2256fb4``
that was stopped, and the release is run 28.

The spares' power
-----------------

Run 26's partition draws 92.236 mW on the workload at TT, 0.442 mW more
than release 1.4's 91.794 mW.

.. list-table:: Partition power trials (sign-off ``--only power,slack``)
   :header-rows: 1

   * - Trial
     - Change
     - Power
     - Setup at SS
     - Clock buffers
   * - p8
     - run 26's partition without spares
     - 92.000 mW
     - +34.5 ps
     - 232
   * - p9
     - run 26's partition, the registers' tree aimed at 50 ps of slew in
       place of 40 (the macros' branch kept at 40)
     - 92.087 mW
     - +31.2 ps
     - 238 in the flow's count, against 262
   * - p10
     - run 26's partition, ``BUFx10`` added to the tree's buffers
     - 92.244 mW
     - +39.1 ps
     - 285 in the flow's count

So the spares' own power in the partition, with the branches that the
tree builder adds for their flops, is 92.236 - 92.000 = 0.236 mW (their
cells alone draw 0.098 mW by ``power/instances.tsv``), and the full flow
without spares draws 0.206 mW more than release 1.4's ECO: 18 more clock
buffers (1.377 mW against 1.260 mW in ``power/instances.tsv``) and 0.096 mW
more in the eight counter memories, whose pins are driven with other slews
in the rebuilt layout. p9 cuts 0.149 mW but leaves setup 0.3 ps under the
+31.5 ps floor of release 1.5; p10 saves nothing.

Release 1.4's pins
------------------

Run 26's partition had 170 of its 181 east pins away from release 1.4's,
since the pin placer's east edge follows the netlist: its abstract was no
longer release 1.4's. ``scripts/pins/east_pins.py`` wrote
``flow/cmp_part/east_pins.txt`` from release 1.4's final partition DEF
(make signoff at ``6ccdfa1``), and the partition's pin script places the
east pins from it (commit ``e18780d``).

.. list-table:: Partition and top trials
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - p11
     - the east pins from the table
     - all 577 pins and the abstract release 1.4's byte for byte; setup
       +25.3 ps in the flow: a spare group stood in the pattern registers'
       fenced band, which left them clocked 24 ps before the mean, behind
       two hold cells each (``HB3xp67``, ``HB4xp67``)
   * - p12
     - p11 with no group in the north, south and east port register bands
       (8.64, 6.48 and 14.04 um with 3 um more)
     - 37 groups; setup +30.2 ps in the flow, +34.2 ps and hold +3.3 ps at
       sign-off (``--only slack``); the partition of run 28
   * - t11
     - the top of 2256fb4 (trial H of run 25) on p12
     - 1,890 hold buffers; pattern room 6.0, 47.9, -7.5 and 50.6 ps: 31 of
       the 256 bits that cross the north row into u_part2 took other M7
       columns, the worst through x = 275.5 um in place of 301.8 um (29.4
       fF against 19.4 in trial H, 81.0 ps against 54.1 to its channel
       buffer), though no wire used its own column
   * - K
     - t11 with M7's global-route capacity left whole (the other layers
       keep the 15% reduction), since the straps already take M7's tracks
       out of each gcell
     - no crossing bit of u_part2 over 25 fF (23.9 at most); 1,668 hold
       buffers, setup +45.7 ps in the flow, hold at FF +3.4 ps flat;
       pattern room 6.1, 47.6, 12.3 and 51.0 ps; the top of run 28
   * - p13
     - p12 with the reach rule passing over logic that has no free point
       within reach, in place of stopping there
     - one group more (38), and the top on it 2,213 hold buffers, setup
       +22.6 ps and hold at FF +0.9 ps in the flow; not taken

The stopped run
---------------

``make signoff THREADS=8`` from a clean clone of commit ``2256fb4`` (the
partition of run 26 and the top of trial H) passed sign-off at the
partition (``SIGNOFF PASS cmp_part: 28 passed``) and was stopped during the
top's sign-off once the east pins were found moved; its figures are not
used.
