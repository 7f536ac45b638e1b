Run 12: top rebuilt with the scan pins' budget
==============================================

After run 11 the top's scan data pins got 100 ps outside shift, and
``make handoff`` rebuilt the top from synthesis at commit ``0807616``
(about 1.5 minutes), then ``make flat-timing`` timed both levels again.
The rebuild moved the layout: more hold buffers, and a little less hold
margin at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - Top cells
     - 28,489
     - 29,829
   * - Hold buffers
     - 4,677
     - 5,963
   * - Setup at SS, flow
     - +59.3 ps
     - +53.0 ps
   * - Hold at FF, flow
     - +7.0 ps
     - +6.3 ps
   * - Flat setup, func at SS
     - +59.3 ps
     - +62.5 ps
   * - Flat hold, func at FF
     - +3.1 ps
     - +1.3 ps

No whole sign-off run was made on this layout. The growth in hold buffers
was not examined.
