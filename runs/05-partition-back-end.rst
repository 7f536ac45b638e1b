Run 05: partition clock tree and routing
========================================

The partition was taken through clock tree, global route, detailed route,
the final hand-off, GDS and views (``make cmp_part-gds cmp_part-views``).

.. image:: pictures/05-cmp_part-routed.png

The clock tree has a BUFx24 root and BUFx12f and BUFx16f branches with its
wires on M5 and M6. The twelve macros' clock pins are taken off before the
tree and given a branch of their own from the root buffer's output. Hanging
them on upper buffers of the register tree instead raised the register
skew from 14 to 57 ps. Every input port gets a buffer, which sign-off's
electrical check asks for and which also removed about 480 hold buffers.

The first detailed route left 8 markers between the two middle counter
macros, whose M4 blockages stood 14 nm apart against the 72 nm wide-metal
spacing, and 778 at the register files, whose abstract starts its M4
supply stripes 24 nm from the signal pins. The middle macros now keep the
spacing, and the flow reads a copy of the register file's abstract with
the stripes set back to 96 nm, as the other SRAM abstracts have them.

.. list-table:: Partition back end, SS setup and SS/FF hold (ps)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold SS
     - Hold FF
     - Other
   * - clock tree
     - +82.0
     - +20.3
     - +4.6
     - insertion 266 ps SS, skew 22 ps
   * - global route
     - +82.3
     - +17.9
     - +0.8
     - no overflow
   * - detailed route
     - +79.8
     - +12.9
     - +2.7
     - 0 markers, insertion 246.5 ps SS and 156.6 ps FF

The macros' clock pins lead the registers by 69 to 74 ps at SS and 42 to
48 ps at FF. The partition has 19,577 cells with 188 clock buffers and
1,872 hold buffers, against an estimate of about 2,600 inputs that would
each need two to five without the early branch (review row R10). The
insertion-delay target of the partition's tree is 250 ps at SS, and the
final stage fails if it drifts by more than 15 ps.

``signoff run signoff/cmp_part.toml --only slack,clocks,electrical,parasitics,corners``
passed: setup +80 ps, hold +1.8 ps, clock pin slew 30 ps at TT (limit 60),
port skew 13 ps (limit 30).
