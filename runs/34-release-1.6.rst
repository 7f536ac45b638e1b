Run 34: make signoff from a clean checkout, release 1.6
=======================================================

``make signoff THREADS=8`` in a fresh clone of commit ``e77a9d0`` with an
empty ``build/`` took 62 minutes 19 seconds and ended with exit 0. It built release
1.5 from commit ``c864762`` (``make start``) and ran sign-off's parasitics
and power on it, built the partition and the top's metal-only change on
release 1.5's routed top, the hand-off views under ``build/handoff``, ran
the sign-off command on ``cmp_part`` and ``cmp_top`` with ``--record`` (the
rows ``cmp_part`` and ``cmp_top`` of ``runs/signoff.csv`` are this run's),
and every project check with its planted faults::

  SIGNOFF PASS cmp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cmp_top: 30 passed; not applicable: antenna, rebuilt, faults, record
  cmp_top setup func SS +36.2 ps, hold func SS +17.1 ps, FF +3.2 ps
  cmp_part setup func SS +34.2 ps, hold func FF +3.3 ps
  PASS cmp_part: 4 chains, 4853 flops, 347 bits checked
  PASS cmp_top: 23 chains, 24954 flops, 4946 bits checked
  PASS spares cmp_part: 0 failures
  PASS spares cmp_top: 0 failures
  boundary PASS: 0 outside the budgets, 0 not pending, 0 stale pending rows
  same     build/cmp_part/final.def   (and final.v, final.gds, views/cmp_part.lef)
  caught: 8 runs fail on LOG_LOST with the RTL of release 1.5
  verdict EQUIVALENT (exit 0)   (the final netlists of both levels; the planted faults NOT-EQUIVALENT)

The lock was compared and passed at both levels. ``.ci/run`` passed from a
fresh clone of commit ``e77a9d0`` with an empty ``HOME`` in 10 minutes 18
seconds. ``signoff/pending`` holds
one row of the project's own, ``power-delta/cmp_top`` (below).

The change
----------

The patch, found by comparing release 1.5's routed netlist with the
resynthesized RTL (``build/cmp_top_metal/patch/functions.txt``)::

  end points: 7547 of the new netlist, 7546 of the routed one
  sources: 7889 and 7890, simulated on 4096 random values
  changed end points: 2, 1 of them new registers
  nets with wires on M5 M6 M7 M8 M9 V4 V5 V6 V7 V8: 9858
    u_axi.req_addr[3]$_DFF_P_/QN: its net has held wires, the complement _06398_ serves
    u_axi.req_addr[4]$_DFF_P_/QN: its net has held wires, the complement net6745 serves
    u_axi.req_addr[5]$_DFF_P_/QN: its net has held wires, the complement _06406_ serves
    u_control.ack_rdata[8]$_DFF_P_/D: the end's net has held wires, the patch goes in at _20995_/C
    u_control.ack_rdata[8]$_DFF_P_/D: or, 6 sources: u_axi.req_addr[2]$_DFF_P_/QN u_axi.req_addr[3]$_DFF_P_/QN u_axi.req_addr[4]$_DFF_P_/QN u_axi.req_addr[5]$_DFF_P_/QN u_control.working$_DFF_P_/QN u_event_log.log_lost$_DFFE_PP_/QN
    u_control.start_clear$_SDFF_PP0_/QN: its net has held wires, the complement net1968 serves
    u_event_log.log_count[8]$_DFFE_PP_/QN: its net has held wires, the complement _06389_ serves
    u_event_log.log_lost$_DFFE_PP_/D: whole, 7 sources: u_control.start_clear$_SDFF_PP0_/QN u_domain_split.result_compared$_DFF_P_/QN u_domain_split.result_failed$_DFF_P_/QN u_domain_split.result_misaligned$_DFF_P_/QN u_event_log.log_count[8]$_DFFE_PP_/QN u_event_log.log_lost$_DFFE_PP_/QN u_resets.core_rst$_DFF_P_/QN

The frozen check against release 1.5's final DEF::

  base_layers, clock_tree, pins, pin_order, outline: 0 changes
  layer/M5 to layer/M9, layer/V4 to layer/V8: 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

.. image:: pictures/34-cmp_top-eco.png
   :width: 500

The changed area of the top (``make spares-pictures``): the used spares
green with their groups ringed green, free spares red, the wires of the 28
nets routed again yellow, all on M1 to M4. The long wire to the west is the
inverted copy of ``req_addr[4]``, which runs west along the channel between
the partitions.

The change's own paths (``make eco-paths``, worst path to each end; ps)::

  parasitics mode   end                                           setup SS  setup FF   hold SS   hold FF
  flow     func   u_control.ack_rdata[8]$_DFF_P_/D                 152.4     536.1     154.3      67.9
  flow     func   spare_g27_sdfhx1_0/D                             549.8     738.3     110.9      51.0
  flow     func   spare_g27_sdfhx1_0/SI                            846.7     902.5      26.3       8.8
  flow     func   u_control.ack_rdata[27]$_DFF_P_/SI               807.7     890.7      52.2      18.5
  flow     shift  u_control.ack_rdata[8]$_DFF_P_/D                4152.4    4536.1     154.3      67.9
  flow     shift  spare_g27_sdfhx1_0/D                            4549.8    4738.3     110.9      51.0
  flow     shift  spare_g27_sdfhx1_0/SI                           4846.7    4902.5      26.3       8.8
  flow     shift  u_control.ack_rdata[27]$_DFF_P_/SI              4807.7    4890.7      52.2      18.5
  sign-off func   u_control.ack_rdata[8]$_DFF_P_/D                 181.9     553.9     144.9      52.5
  sign-off func   spare_g27_sdfhx1_0/D                             562.3     744.1     107.3      49.2
  sign-off func   spare_g27_sdfhx1_0/SI                            847.5     902.8      25.9       8.5
  sign-off func   u_control.ack_rdata[27]$_DFF_P_/SI               810.4     891.9      50.4      17.3
  sign-off shift  u_control.ack_rdata[8]$_DFF_P_/D                4181.9    4553.9     144.9      52.5
  sign-off shift  spare_g27_sdfhx1_0/D                            4562.3    4744.1     107.3      49.2
  sign-off shift  spare_g27_sdfhx1_0/SI                           4847.5    4902.8      25.9       8.5
  sign-off shift  u_control.ack_rdata[27]$_DFF_P_/SI              4810.4    4891.9      50.4      17.3

Hold at the new flop's SI (+8.5 ps at FF on sign-off's parasitics) is the
thinnest end of the change: ``ack_rdata[10]`` feeds it directly, as it fed
``ack_rdata[27]`` before, with the spare flop a few microns away.

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 30)
     - Release 1.6 (run 34)
   * - Setup at SS, ``func``: partition, top, flat
     - +34.2, +35.6, +45.7 ps
     - +34.2, +36.2, +45.2 ps
   * - Hold at SS and FF: partition, top, flat
     - +10.0 and +3.3, +17.1 and +3.2, +17.8 and +3.5 ps
     - +10.0 and +3.3, +17.1 and +3.2, +17.8 and +3.5 ps
   * - Pattern room to 700 ps, ``u_part0`` to ``u_part3``
     - 7.1, 48.6, 13.4, 40.2 ps
     - 6.5, 48.0, 12.9, 39.6 ps (aims 5.1, 46.6, 11.4, 38.2)
   * - Boundary check
     - PASS, four instances
     - PASS, four instances
   * - Power on the workload at TT: partition, top
     - 92.051, 387.3401 mW
     - 92.051, 387.3408 mW; the used spares' own +0.09 uW; 0.6 uW over the aim, pending
   * - Static drop, top VDD and VSS
     - 0.92%, 1.54%
     - 0.92%, 1.54%
   * - Spares at the top, used and left, by kind
     - none used, 354 left
     - 12 used: 1 ``SDFHx1``, 3 ``NAND2x1``, 3 ``NOR2x1``, 2 ``INVx2``, 2 ``AOI21x1``, 1 ``OAI21x1``; 342 left (``make spares``)
   * - The top's chains 16 to 22
     - 908, 908, 908, 908, 908, 909, 92
     - 909, 908, 908, 908, 908, 909, 92
   * - Layers changed at the top
     - 
     - M1 to M4, V1 to V3
   * - Cells added, removed, resized, moved at the top
     - 
     - 0, 0, 0, 0; 28 nets routed again
   * - Mutants at the top (all, control); coverage
     - 27/30, 20/20; 534/534 lines, 165/167 branches
     - 27/30, 20/20; 540/540 lines, 168/170 branches

What stays open
---------------

* The top's power is 0.6 uW over its aim (run 33; README, Open items);
  ``make power-delta`` reads the row in ``signoff/pending`` and passes it
  as pending.
* The pattern rooms are 0.5 to 0.6 ps under release 1.5's at all four
  instances, on the flow's parasitics of the changed top; they stay over
  release 1.6's aims.
* Sign-off's mutant draw holds no mutant in the new lines; ``make
  bench-faults`` plants nine.
