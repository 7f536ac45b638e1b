Run 09: partition signed off
============================

``signoff run signoff/cmp_part.toml --record`` on the partition with the
strengthened grid (run 08) and the 3 ps hold ECO, at commit ``6454963``.
The third run before it had passed 26 checks and missed hold at FF by
0.2 ps on one scan link (``writeback_count_q[1007]``), which the flow's own
extraction had read at +1.0 ps. The ECO's margin went from 0.5 to 3 ps (27
buffers, 54 nets routed again). Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS cmp_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +75.3 ps
   * - Hold slack, worst mode and corner
     - +1.9 ps
   * - Clock latency, skew, port skew
     - 239 ps, 14.8 ps, 10.5 ps
   * - Clock pin slew at TT
     - 28.9 ps (limit 60)
   * - Power (workload)
     - 91.9 mW, 88.8 of it in the macros
   * - Static IR drop
     - 0.51% (limit 1%)
   * - Placed cells, utilization
     - 20,163, 53.9%
   * - DRC and router markers
     - 0 and 0
   * - Synthesized cells
     - 15,730

The macros' timing and power rest on their typical views, derated by 10%,
so those figures are estimates. The drc check ran the deck on a sample of
the die's windows. The figures are recorded in ``runs/signoff.csv``.
