Run 28: make signoff from a clean checkout, release 1.4's pins
==============================================================

``make signoff THREADS=8`` in a fresh clone of commit ``2506117`` with an
empty ``build/`` took 41 minutes 1 second and ended with exit 2. It built
both levels by the full flow with spare cells, the partition with release
1.4's pins (trial p12 of run 27) and the top of trial K, ran the sign-off
command on both levels with ``--record`` and every project check. The
partition passed; the top failed its slack check on hold at FF::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL cmp_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
  fail hold/func/FF: -0.003044 ns (at least 0), u_part1/sum_first[12] to g_stage[1].u_stage.sum_first[12]$_DFF_P_/D; 17 of 13033 endpoints miss, by 0.02178 ns in all

Every project check passed with its planted faults, flat timing's boundary
check among them (``boundary PASS: 0 outside the budgets``). The 17 ends
that miss are stage registers of ``u_part0`` and ``u_part1`` behind the
partitions' ``sum_*`` outputs, with no logic between. The flow read them
at +3 to +6 ps: its ECO pads each end to 3 ps on its own extraction, the
routes of its changes then take up to 5 ps, and sign-off's extraction
reaches these registers' clock pins later than the flow's (at
``g_stage[0].u_stage.sum_count[46]``, 423.6 ps against 403.8 ps), so it
reads their hold up to 8 ps lower. The trials of run 29 give the ECO a
larger hold uncertainty at the stage registers.

.. list-table:: Sign-off figures of run 28
   :header-rows: 1

   * - Figure
     - ``cmp_part``
     - ``cmp_top``
   * - Setup at SS, ``func``
     - +34.2 ps, ``pat_expect[78]`` to ``pat_expect_q[78]``
     - +32.9 ps, ``pat_expect[61]`` to ``u_part0/pat_expect[61]``
   * - Hold at FF
     - +3.3 ps, ``scan_in[0]`` to ``rsp_data_q[127]/SI``
     - -3.0 ps (above)
   * - Power on the workload at TT
     - 92.051 mW
     - 387.339 mW
   * - Static drop, worst rail
     - 0.51%
     - 1.54%
   * - Standard-cell area, spares included
     - 3,386.3 um2
     - 4,267.4 um2
   * - Placed cells
     - 21,060
     - 25,932
