Run 08: partition grid and fences
=================================

The second whole sign-off run of the partition (``signoff run
signoff/cmp_part.toml --record``, with the testbench in place) passed 25
checks, gatesim, power, mutants, coverage and drc among them, and failed
two::

  FAIL  placement    3 of 4 items passed
        fail legal: check_placement: region placement (3): cmp_word_q[1]$_DFF_P_, hold4512 and 1 more
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.0511 % (at most 1), 14.4 mV at clkbuf_leaf_2_macro_clk_02580 (19.386, 146.61)
        fail drop/VSS: 2.4641 % (at most 1), 17.2 mV at u_align.g_macro[1].u_ram.u_macro (71.542, 138.48)
        note: static, with ideal supplies: VDD over its 13 pin shapes on M6

The workload gave 92 mW, most of it in the twelve macros. The drop was worst
in the north strip, where the register files' M5 straps and the cells'
thin M1 and M2 rails carry the current to M6 straps 21.6 um apart. The M5
straps are now 0.216 um wide every 5.4 um and the M6 supply pins 0.576 um
wide every 10.8 um. The fences that place the port registers were still in
the database when the clock tree, hold repair and the ECO legalized new
buffers, and three cells ended on the wrong side of a fence. The fences are
now removed once the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop (worst rail)
     - 2.46%
     - 0.51% (3.6 mV)
   * - placement
     - 3 cells outside their region
     - pass
   * - Setup at SS
     - +83.5 ps
     - +75.0 ps
   * - Hold at SS / FF
     - +12.9 / +1.7 ps
     - +16.9 / +1.0 ps
   * - Hold buffers
     - 1,860
     - 2,345

Only placement, grid, power and IR were run again on the new layout
(``--only placement,grid,power,ir``). The supplies are ideal at the
partition's M6 pins, so the top's share of the drop comes on top.
