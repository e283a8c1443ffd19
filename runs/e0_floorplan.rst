E0 floorplan: C0 in the smaller outline
=======================================

E0 places C0's netlist (``build/c0/synth/nannygai_acq.v``) in a die of
287.604 by 222.210 um, 63,908.5 um2 against the goal of 64,000 (A0 76,422.5,
16.4% less). ``e0/floorplan.py`` sizes the core from the die goal, not from
the cell area: the largest core of whole rows (0.27 um) and site pairs
(0.108 um) at 1.3:1 whose die, with the 2.16 um margin, stays within the
goal. That is 807 rows and 283.284 by 217.890 um (aspect 1.3001). With
C0's 9,454.2 um2 of cells after scan and 29,775.8 um2 of macros, the
starting utilization is 63.6% (A0 53.0%). Cells added later raise the
utilization and leave the die as it is. The figures below come from
e0-layout-2 (``make e0-gds`` of commit b9fbc2a, 4 threads) unless a row
names another run.

Arrangement
-----------

The data flow runs west to east as in A0: samples and capture, wipe and
fold, the bank field with the datapath band between its rows, the twiddle
table, the replica spectra and the code store, with the detector, resolver
and result stream in the east strip above the code store. The SRAM pins lie
on one long edge of each macro, so every macro faces its pins into a
channel, and the macros' backs meet with two halos between them.

.. list-table:: Macro places (lower left corner, um)
   :header-rows: 1

   * - macro
     - place
     - orientation
     - reason
   * - capture 0
     - 4.176, 25.920
     - MY
     - pins east into the capture channel; its back faces the west pins, one
       halo from the core's edge
   * - capture 1
     - 34.512, 25.920
     - R0
     - pins west into the capture channel; its back meets bank 0's
   * - banks 0 to 3 (north row)
     - x 58.848, 91.584, 112.320, 145.056; y 133.920
     - MY, R0, MY, R0
     - each pair faces its pins into a 16 um channel; pairs back to back
   * - banks 4 to 7 (south row)
     - same x; y 2.160
     - MY, R0, MY, R0
     - as the north row
   * - twiddle table
     - 171.792, 25.920
     - R0
     - pins west into the twiddle channel at the bank field's east end
   * - replica spectra 0 and 1
     - 204.144, 133.920 and 204.144, 2.160
     - R0
     - pins west into the spectrum channel behind the twiddle table
   * - code store
     - 252.192, 2.160
     - R0
     - pins west into the code channel; flush with the core's east edge

The capture pair and the twiddle table are centred in height (snapped down
to the 2.16 um grid that puts every macro pin on an M4 track and a row
edge). The north bank row and spectrum 0 sit as high as that grid allows,
2.13 um below the core's top, which the 2 um halo covers with no row left
above it.

Width budget
------------

A0's row of macros and channels needs 298.37 um and E0's core is 283.28 um
wide, so the row gives up 15.09 um plus a reserve of at least 2 um.

.. list-table:: West to east, um
   :header-rows: 1

   * - item
     - A0
     - E0
     - change
   * - pin strip
     - 8.00
     - 2.02 (one halo)
     - -5.98
   * - capture pair and channel
     - 54.66
     - 50.67 (channel 10.01)
     - -3.99
   * - gap to the bank field
     - 8.00
     - 4.01 (two halos)
     - -3.99
   * - bank field (four banks, two 16 um channels, 4 um pair gap)
     - 102.88
     - 102.93
     - +0.05
   * - twiddle channel
     - 14.00
     - 10.02
     - -3.98
   * - twiddle table
     - 20.33
     - 20.33
     - 0
   * - spectrum channel
     - 12.00
     - 12.02
     - +0.02
   * - replica spectrum
     - 33.25
     - 33.25
     - 0
   * - code channel
     - 12.00
     - 12.00 and 2.80 of reserve
     - 0
   * - code store
     - 33.25
     - 33.25
     - 0
   * - total
     - 298.37
     - 283.28 (core width; 0.002 left at the east edge)
     -

The pin strip and the field gap give 10 um as the plan has them. The other
8 um come from the capture and twiddle channels, 14 to 10 um each, and leave
2.80 um of reserve (bar 2), which widens the code channel to 14.80 um. The
small additions are the 0.048 um placement grid, to which each macro is
snapped up so that no channel shrinks. ``e0/floorplan.py`` fails if the
reserve falls under 2 um.

Channel widths
--------------

Each width comes from what C0's netlist puts in the channel: the macro pins
it takes, the registers on those pins, and the routing tracks that C0's
routed layout used across it (``make e0-c0-channels``, which reads C0's
placed and routed design; its output is ``runs/e0_c0_channels.txt``). The tracks count the nets that cross the
channel's midline on the vertical layers M3, M5 and M7 (36, 48 and 64 nm
pitch, about 64 tracks per um together), since the pins' nets leave the
channel along it, and the macros block M1 to M4 only. A channel is never
narrower than two halos and one M5 strap pitch, 9.4 um, so that its rows
take straps of both nets (finding E1).

.. list-table:: Channels, from C0's netlist and routed layout
   :header-rows: 1

   * - channel
     - pins (per um of face)
     - pin registers
     - C0: nets across on M3, M5, M7 (of tracks)
     - C0: cells, density
     - E0 width
   * - capture
     - 182 (1.1)
     - 64, 23.4 um2
     - 61 of 641 (10%)
     - 420 um2, 25%
     - 10.0 (from 14)
   * - bank, four
     - 532 (6.3, both faces)
     - 256, 93.3 um2
     - 40 to 148 of 770 (5 to 19%)
     - 186 to 274 um2, 18 to 27%
     - 16.0 (kept)
   * - twiddle
     - 91 (0.55)
     - 38, 13.9 um2
     - 35 of 641 (5%)
     - 636 um2, 39%
     - 10.0 (from 14)
   * - spectrum
     - 1,044 (6.2, one face)
     - 512, 186.6 um2
     - 162 of 511 (32%)
     - 879 um2, 46%
     - 12.0 (kept)
   * - code
     - 522 (6.2, one face)
     - 256, 93.3 um2
     - 229 of 1,271 (18%)
     - 862 um2, 52%
     - 14.8 (from 23.8 in C0, 12 and the reserve)

The capture and twiddle channels take few pins for their length (1.1 and
0.55 a um) and C0 routed only 5 to 10% of their vertical tracks. Their pin
registers need 23 and 14 um2, under 2% of the 1,000 um2 of rows that 6 um
leave over 166.6 um. The rest of the cells that C0's placer left there
drive no pin of these macros and can move. So each
closes to the 9.4 um minimum and is rounded up to 10 um, which keeps
6 um of rows, more than one strap pitch. The bank, spectrum and code
channels take 6.2 to 6.3 pins for every um of face, and the spectrum
channel had the heaviest use of C0's layout (957 of 4,971 M4 tracks along
it, 46% cell density), so they keep their widths. The code channel loses
9 um against C0, whose code store stood at A0's east edge with slack in
front. At E0's placement it reads 43% against a plan of 60%.

The field gap (capture 1 to bank 0) and the gap between bank pairs face
macro backs with no pins, so each closes to two halos and holds no row. The
pin strip faces capture 0's back and closes to one halo: the 113 west pins
route over the macro on M5 and up. No row segment is left between the
core's edge and a halo, and no gap between macros lies between two halos
and 9.4 um; ``e0/floorplan.py`` fails on either. The placement stage's
power-grid check finds every shape of VDD and VSS connected (``PSM-0040``
for both nets, e0-layout-2).

Band, east strip and density plan
---------------------------------

The two bank rows take 168 of the core's 217.9 um, so the datapath band
between them (halos off) is 110.9 by 43.8 um, against A0's 114.9 by 66.7.
The east strip above the code store is 46.1 by 131.9 um, against about 55 by
153. Each region gets a density cap for global placement and a plan that
``make e0-density`` judges at placement (``e0/density_plan.tcl``). The
plans come from C0's routed cells in each region, scaled to E0's areas: the
band's 1,865 um2 would read 38% in E0's band, the east strip's 2,348 um2
39%.

.. list-table:: Cell density at placement, e0-layout-2
   :header-rows: 1

   * - region
     - size, um
     - plan
     - placed
   * - datapath band
     - 110.9 x 43.8
     - 45%
     - 29.9%
   * - bank channels (four)
     - 12.0 x 84.0 to 86.1
     - 45%
     - 30.8 to 31.5%
   * - capture channel
     - 6.0 x 166.6
     - 50%
     - 36.0%
   * - twiddle channel
     - 6.0 x 166.6
     - 50%
     - 33.1%
   * - spectrum channel
     - 8.0 x 217.9
     - 60%
     - 39.0%
   * - code channel
     - 10.8 x 84.0
     - 60%
     - 43.2%
   * - east strip
     - 46.1 x 131.9
     - 50%
     - 33.5%

Placed cells fill 10,504 of the 25,213 um2 of rows (41.7%, e0-layout-2,
``make e0-check-floorplan``).

Pin plan
--------

Every bus keeps A0's edge, layer and order along the edge. ``e0/floorplan.py``
scales A0's pin places (``c0/a0_pins.tcl``) by E0's edge over A0's (0.914 in
both directions) and snaps them to the pin layer's tracks at least two
tracks apart. A0's east pins, scaled, would start at 84.5 um, beside the
code store, so the east edge is lifted by 5.70 um and starts 2 um above the
code store's halo.

.. list-table:: Pins of E0
   :header-rows: 1

   * - edge
     - pins, layer
     - span, um
     - buses in A0's order
   * - west
     - 113, M4
     - y 83.484 to 141.084
     - time_count, sample_data, sample_strobe
   * - east
     - 131, M4
     - y 90.156 to 147.228
     - result_data, result_ready, result_valid, fwd_data, fwd_strobe
   * - south
     - 113, M5
     - x 14.412 to 251.436
     - scan_in, test_mode, scan_out, scan_en, rst_core_n, clk_core,
       rst_reg_n, clk_reg, the register port

Judged at placement and global route
------------------------------------

.. list-table:: e0-layout-2
   :header-rows: 1

   * - figure
     - value
   * - placed setup at SS, ideal clocks, scan flops, OCV and uncertainty in
     - -13.7 ps, TNS -32.6 ps (C0 at the same stage -33.2 ps)
   * - global route overflow after repair
     - 0 (0 / 0 / 0 in the final congestion report)
   * - setup and hold after global route
     - +19.1 ps at SS, +10.5 ps at FF
   * - detailed routing
     - 0 violations

The congestion map (``doc/congestion_e0.png``, ``make e0-congestion``) adds
up the guides of the first global route per 5.7 um tile and layer against
the length of the tracks that global routing may use there. It shows M2 and
M3 in the top row with M4, and M5, M6 and M7 in the bottom row; white is
unused, yellow half, red full and black beyond. Guides also cover each pin's
access area, so the map reads higher than the router's own use, which ended
with no overflow.

.. code-block:: text

   layer    mean    max   >80%  >100%   mean per region
   M2      47.3%   165%    144     61   band 59%, bank channels 34 to 40%, capture 19%, twiddle 20%, spectrum 60%, code 30%, east strip 55%
   M3      50.6%   157%    203     97   band 58%, bank channels 45 to 59%, capture 33%, twiddle 25%, spectrum 95%, code 37%, east strip 56%
   M4      31.4%    99%     37      0   band 42%, spectrum 39%, east strip 37%
   M5      14.2%   104%     20      1   spectrum 45%
   M6      24.5%    82%      2      0
   M7      12.1%    84%      6      0

The hot spots are M3 in the spectrum channel, where 1,044 pins and their
registers share 8 um of rows, and M2 and M3 in the corners north and south
of the capture pair and in the band's east end. All of them routed, and M4
to M7 keep most of their tracks free.

Trials
------

The first arrangement met the die goal with no overflow, so no other was
needed. The floorplan stayed as it is across the runs below; only the clock
tree changed.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - e0-layout-1
     - first run of the arrangement above
     - placed -13.7 ps; tree 388 to 404 ps; global route +16.3 ps with no
       overflow; routed +24.4 ps, hold +11.6 ps, 0 violations
   * - e0-layout-2
     - BUFx4 taken out of the tree (``runs/e0_layout.rst``)
     - tree 325 to 334 ps; global route +19.1 ps, no overflow; routed
       +35.2 ps, hold +10.9 ps after the hold ECO, 0 violations
