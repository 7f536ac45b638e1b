Run 32: the LOG_LOST change as a metal-only ECO, trials of routing
===================================================================

Release 1.6 builds ``STATUS.LOG_LOST`` at the top from the spare cells of
release 1.5's routed top (run 30's layout, rebuilt by ``make start`` from
commit ``c864762``: DEF, netlist and partition byte for byte run 30's). The
trials ran ``flow/eco/metal.tcl`` from the working tree of this session on
that database, with the patch of ``flow/eco/functions.py`` synthesized onto
the spare kinds, at 8 threads, and compared the written DEF with the start's
net by net and layer by layer, with a one-off script that was not
committed. Each trial took under a minute; detailed routing took 4 to 15 s.

The first patch took its sources from the registers' own QN nets and moved
the D pin of ``u_control.ack_rdata[8]`` onto an OR of its old net and the
new term: 12 gates and the flop, from groups ``spare_g27``, ``spare_g18``
and ``spare_g16``.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Routing
     - Nets with changed wires on M5, M6, M7
     - Other nets changed
   * - 1
     - the changed nets' wires destroyed and routed again, any layer
     - 69, 59, 38
     - 70
   * - 2
     - the changed nets on M2 to M4; a net that only gained pins keeps its
       wires until the router takes them
     - 58, 47, 35
     - about 70
   * - 2b
     - as 2, with the nets within 30 um of the change held as special
       wires of their own shapes
     - more
     - 298
   * - 3
     - as 2, with every other net held
     - 7 (only changed nets)
     - 0
   * - 4, taken
     - as 3, with no changed net that had wires on M5 or above
     - 0
     - 0

In trials 1 and 2 the router moved long pattern and response wires on M6
and M7 that only passed over the change. Holding the nets near the change
(2b) made it worse: at the edge of the held window the router moved 298
nets, so trial 3 holds every net but the changed ones, about 29,200 nets and
557,000 shapes, which takes some 10 s. ``flow/eco/metal_settings.tcl`` does
so by a reach of 10,000 um, beyond the die. Trial 3 left only the changed nets
themselves on M5 and above: seven of them had wires there at the start, the
QN nets of ``req_addr[3]``, ``req_addr[4]``, ``req_addr[5]``,
``log_count[8]`` and ``start_clear``, the old D net of ``ack_rdata[8]`` (7
segments on M5 to M7) and a scan link net (21 segments), and routing them
again on M2 to M4 removed those wires.

Trial 4 keeps such nets out of the patch. Each source whose net has wires
on M5 or above is taken from the nearest net of the same or the opposite
value without such wires (for all five, an inverted copy that the layout
had buffered), chosen by distance and the net's own extent, since a chosen
net is routed again whole. The OR into ``ack_rdata[8]`` goes in at input C
of its driver, an ``AO221``, whose net feeds that cell alone and has no wire
above M4. The new flop joins the chain at a link whose scan net has none
either. The patch became 11 gates and the flop, from ``spare_g27`` and
``spare_g16``, and 28 nets were routed again, all on M1 to M4 with vias V1
to V3.

Hold of the change on sign-off's parasitics of the start with the flow's
for the changed nets (ps, worst of both modes):

.. list-table::
   :header-rows: 1

   * - End
     - Trial 1
     - Trial 4
   * - ``u_control.ack_rdata[8]`` D, FF
     - -12.9, then +9.8 with two spare ``BUFx2`` where ``req_addr[2]``
       enters the patch
     - +43.2
   * - the spare flop's D, FF
     - +40.9
     - +51.2
   * - the spare flop's SI, FF
     - +30.7
     - +9.0
   * - the next flop's SI, FF
     - +13.5
     - +18.3

The short path of trial 1 ran from ``req_addr[2]`` (``clk_axi``) through
three spares into ``ack_rdata[8]`` (``clk_core``), 12 ps shorter on
sign-off's parasitics than on the flow's (-0.7 ps), whose extraction reads
the far clock pins early (run 28). The inverted copies of trial 4 come
later, so it needs no delay. The flow's hold target of 5 ps stays in
``flow/eco/metal_settings.tcl`` with its three rounds.

Trial 4 went to a trial sign-off of the top (``--only`` equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and levels, 22 minutes): every check passed but ``levels``,
which needs the partition's own run in the same build. The frozen check
found no cell added, removed, resized or moved, 28 nets routed again and no
change on M5 to M9 or V4 to V8; listing M4 as well gave 21 changes there,
so the check reads ``layers`` as the layers held. Setup +36.2 ps at SS,
hold +3.2 ps at FF. Release 1.6 was first run as run 33, which two project checks failed, and is run 34.
