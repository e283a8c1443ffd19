Placement margin
================

After the twiddle products were split, placed timing still swung between -10
and -60 ps from one placement to the next, always in the butterfly's twiddle
products::

    u_butterfly.gen_product[1].product.second_high[17]  required 913.9  actual 973.8  slack -59.8

The worst path went through a ripple of ten MAJx2 carries after a 10 by 10
partial product. Synthesis trades all spare time for area and had met its own
wire estimate with no margin, so small adders became ripple chains. Two fixes
followed: the twiddle operands were split in thirds, so no partial product is
wider than 11 by 8 bits, and synthesis now runs at high effort with 80 ps more
setup uncertainty on clk_core than the constraints give.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - placed TNS (ps)
   * - 10 by 10 partial products
     - -59.8
     - -145.0
   * - thirds only (54,993 cells)
     - -43.5
     - -213.5
   * - thirds and synthesis margin (53,931 cells)
     - -12.0
     - -20.3
