First netlist and placement
===========================

The first synthesis of the full RTL, at POINTS_PER_CYCLE = 4, gave 53,534
cells, 13,422 of them registers, and 37,507 um2 with the macros (7,731 um2 of
cells). That is the setting nearest the planned 50,000 cells; 2 and 8 are not
implemented, so their counts were not measured. The floorplan stage sized the
core at 53% to 308.99 by 237.60 um.

Placement at SS with ideal clocks missed by 227.5 ps (TNS -481 ps). The
worst paths were all in the twiddle unit's complex products::

    u_twiddle.cube.high_high[1][14]   required 885.7  actual 1113.3  slack -227.5
    u_twiddle.cube.high_high[1][15]   required 903.7  actual 1052.4  slack -148.7

Cause: each stage formed a 10 by 10 partial product and added it in the same
cycle. Fix: the twiddle and butterfly products were rebuilt as three real
products with the operands split into halves, and the adds moved to their own
stages. The next placement missed by 109.4 ps in ``u_twiddle.square``, then by
28.7 ps after the square was split the same way.
