Run 07: hold ECO on the routed partition
========================================

After run 06's change of layers, detailed routing left one hold miss at
FF::

  Startpoint: fail_q[56]$_DFF_P_   Endpoint: u_counter.update_count[233]$_DFF_P_/SI
  clock network delay 134.86 (launch), 165.42 (capture, a gated clock)
  -1.04   slack (VIOLATED)

The path is a scan link into a register behind a clock gate. The global
route's hold repair aims just under 0 ps so that it pads only the ends that
the routes pushed below it, and detailed routing moved this one by 1.5 ps.

A scripted ECO stage now runs on the routed database (``make
cmp_part-eco``): it extracts the routed wires, repairs only the ends that
miss hold with a 0.5 ps margin, places only the new and moved cells with
the others locked, removes the wires of their nets and routes those again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Hold at FF
     - -1.0 ps, 1 end
     - +1.7 ps
   * - Hold at SS
     - +10.9 ps
     - +12.9 ps
   * - Setup at SS
     - +83.5 ps
     - +83.5 ps
   * - Hold buffers
     - 1,858
     - 1,860
   * - Nets routed again
     - 
     - 4
   * - Router markers
     - 0
     - 0
