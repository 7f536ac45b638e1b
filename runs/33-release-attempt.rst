Run 33: make signoff for release 1.6, two project checks failed
================================================================

``make signoff THREADS=8`` in a fresh clone of commit ``1b9fd72``, under
``/work`` so that the lock was compared, with an empty ``build/``, took 60
minutes 17 seconds and ended with exit 2. It built release 1.5 from its own
commit, ran sign-off's parasitics and power on it, built the partition and
the top's metal-only change, and gave SIGNOFF PASS at both levels::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 30 passed; not applicable: antenna, rebuilt, faults, record

Every project check passed but two:

* ``make eco-paths`` stopped at the first session: it ran without the
  layout hook's stage, so the duplicate cells of the slow and fast
  libraries (``STA-9719``), which every layout stage lets pass, stopped it
  under ``--no-guess``. In sign-off's modes the case analysis on
  ``scan_en`` also ties the partitions' ``scan_en`` pins inside their
  timing models (``STA-3793``). The hook now has a stage ``paths`` that
  lets both pass, and the target sets it (commits ``58d75ac`` and
  ``e77a9d0``). The fixed script, run by hand on this run's build, gave the
  figures that run 34 repeats.
* ``make power-delta`` found the top 0.6 uW over its aim::

    used spares' own change: +0.092 uW
    level: start 387.3401 mW, final 387.3408 mW, aim 387.3402 mW
    change outside the used spares: +0.597 uW
    OVER the start plus the spares' change by 0.6 uW

Of the 0.69 uW that the top's own cells gained, the spares drew 0.09 uW.
The rest is on cells that the change did not touch: the register
``u_control.working`` (+0.17 uW), whose QN now also drives a spare NOR2, the
register ``u_axi.req_addr[2]`` (+0.02 uW), and the clock leaf buffers
beside ``spare_g27`` (``clkbuf_leaf_91``, ``_81``, ``_94`` and ``_85``,
+0.25 uW together), whose nets the new M2 to M4 wires couple onto in
sign-off's extraction (``power/instances.tsv`` of both runs, compared by a
one-off script). Two other layouts of the change were built on this run's
build (``flow/eco/metal.tcl`` with other settings, the flow's final stage,
and ``signoff run signoff/cmp_top.toml --only power,frozen`` in a scratch
tree whose other folders were this run's):

.. list-table:: Power of three layouts of the change
   :header-rows: 1

   * - Layout
     - Spares' own change
     - Top power
     - Over the aim
     - Frozen layers
   * - The release's: 11 gates and the flop, 28 nets on M2 to M4, every
       other net held
     - +0.092 uW
     - 387.3408 mW
     - 0.6 uW
     - held
   * - The same patch, its nets on M2 to M7 and no net held
     - +0.076 uW
     - 387.3406 mW
     - 0.4 uW
     - M5 to M7 changed
   * - Run 32's first patch: 12 gates, two delay buffers and the flop, on
       M2 to M7, no net held
     - +0.233 uW
     - 387.3407 mW
     - 0.4 uW
     - M5 to M7 changed

No layout meets the aim, since every one adds spare inputs and wire to
nets that toggle on the workload, and the spares' own rows carry none of
that. The release keeps the first layout, which holds M5 and above, and
``signoff/pending`` lists the miss as ``power-delta/cmp_top`` with its
cause; ``make power-delta`` passes a listed miss and fails a row with
nothing under it, both planted in ``make power-delta-faults``. Release
1.6 is run 34.

Sign-off's figures of this run, which run 34 repeats::

  cmp_top setup func SS +36.2 ps, hold func SS +17.1 ps, FF +3.2 ps
  cmp_top frozen: cells added 0, removed 0, resized 0, moved 0; nets rerouted 28
  cmp_top power_mw 387.341, ir_drop_pct 1.54; mutants 90% (27 of 30), control 100%
  cmp_part power_mw 92.051, setup +34.2 ps, hold FF +3.3 ps
