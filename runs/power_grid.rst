Power grid
==========

The first grid had M5 and M6 straps every 10.8 um and M8 and M9 straps of
2 um every 12.5 um. Sign-off read a static drop of 6.19% on VDD and 6.32% on
VSS (limit 3%) at 108 mW, with the bumps as single points. The drop was even
over the die, 15 to 43 mV, which pointed at the path between the layers, not
at the spreading from the bumps. M6 and M8 both run east-west, so their
straps only met where they happened to overlap; the mesh reached the lower
grid at few places. The DRC deck also found V6 spacing faults in the M6 to M8
via stacks and M7 wider than 640 nm.

The second grid laid each M8 strap over an M6 strap of its net, and the bumps
were fed through every strap of their net under a 16 um pad. Sign-off then
read VDD under 3% and VSS 3.76% (26.3 mV).

The third grid turns direction on every layer, as the layers do: M5 and M7
north-south, M6 and M8 east-west, M9 north-south, with M7 straps of 0.544 um
(under the 640 nm limit) and M8 and M9 straps of 1.6 um. Vias above M6 use
the wider cut pitches that the deck needs. A window of the DRC deck on its
floorplan showed no V6 spacing or M7 width fault.

Fourth grid: short rails and a wider top mesh
---------------------------------------------

The third grid passed at 2.87% (signoff-5), and a power and IR run of the same
layout (``--only power,ir`` on the build of commit bdb304a) read the worst
pin of each rail at a level-4 clock buffer::

    VDD  16.6 mV (2.37%)  clkbuf_4_13__f__015987_  (154.2, 26.2)
    VSS  20.1 mV (2.87%)  clkbuf_4_5__f__015987_   (93.8, 42.7)

``scripts/ir_map.py`` sorts the pins of that run by their distance from the
nearest M5 strap of their net. The mean drop hardly changes with the
distance, but the worst one grows by 8 mV on VSS from the strap to 8 um away,
and every worst pin sits at a row end beside a macro halo, where the core
straps stop at the halo and the rail is fed from one side only. A clock
buffer there draws its current through up to 8 um of 18 nm M1 and M2 rail.
The drop is therefore set by the rail length between M5 straps and by which
buffer the tree puts at such a row end, not by the bumps or the straps above.

.. list-table:: VSS drop against the distance from the nearest M5 strap (build of bdb304a)
   :header-rows: 1

   * - distance
     - pins
     - mean
     - worst
   * - 0 to 1 um
     - 42,173
     - 3.1 mV
     - 12.3 mV
   * - 4 to 5 um
     - 32,896
     - 3.4 mV
     - 14.7 mV
   * - 7 to 8 um
     - 5,899
     - 5.1 mV
     - 20.1 mV

Grid variants were compared with ``make ir-trial`` on that routed layout and
its instance powers. The trial rebuilds only the grid, and it reads 0.14
points (VDD) and 0.08 points (VSS) above sign-off on the grid as built.

.. list-table:: IR trial on the layout of bdb304a
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - third grid (as built)
     - 2.51%
     - 2.95%
   * - M5 straps every 5.4 um
     - 2.32%
     - 1.33%
   * - M6 straps every 5.4 um
     - 2.19%
     - 2.77%
   * - M5 and M6 straps every 5.4 um
     - 2.12%
     - 1.20%
   * - M8 and M9 straps of 2 um, two of each net per 12.5 um
     - 2.19%
     - 2.86%
   * - M5 every 5.4 um, M8 and M9 as above (chosen)
     - 2.10%
     - 1.17%

Halving the M5 pitch shortens every rail run, and the wider top mesh spreads
each bump's current, which helps VDD, whose checkerboard has fewer bumps
inside the outline than VSS. M8 and M9 carry no signals, so the wider straps
cost no tracks; M5 loses another 2% of its tracks, and global routing ended
with one track of overflow, as before. Halving the M6 pitch as well gained
little for 10% of the M6 tracks and was left out. A ring of straps around
each macro, which would feed the rows at the halo from both sides, did not
fit where the macros stand on the die edge.

The whole sign-off of the new layout (signoff-6) reads 1.20% at 110.3 mW. Its drop map:

.. list-table:: Worst pin of each rail
   :header-rows: 1

   * - rail
     - third grid (bdb304a layout)
     - fourth grid (signoff-6, commit 3532aa9)
   * - VDD
     - 16.6 mV (2.37%) at clkbuf_4_13__f__015987_ (154.2, 26.2)
     - 6.3 mV (0.90%) at clkbuf_0_clk_core (156.3, 2.4)
   * - VSS
     - 20.1 mV (2.87%) at clkbuf_4_5__f__015987_ (93.8, 42.7)
     - 8.4 mV (1.20%) at clkbuf_macro_bank_2__u_memory_macro (145.6, 171.2)

The margin still depends on the buffer sites in part: on the old placement the
new grid reads 2.10% on VDD in the trial, at the same row-end buffer beside
the twiddle macro (212.7, 145.0), against 0.90% on the new placement. The
worst case seen on either placement thus leaves 0.9 points of margin, where
the third grid left 0.13. Straps on both sides of every row end at a macro
halo would remove the rest; pdngen places no such straps, and they are not
built.
