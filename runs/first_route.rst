First route to GDS
==================

The first pass through the clock tree, global and detailed routing took the
RTL of commit 15be318 to a GDS, to find every class of problem early.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placement, ideal clocks
     - -28.7
     -
     -
   * - clock tree, before repair
     - -37.5
     - -144.0
     - latency 347 to 359 ps, skew 11 ps
   * - clock tree, after repair
     - +25.0
     - +5.5
     - 6,261 hold buffers
   * - global route, after repair
     - +22.5
     - +7.3
     - 4 gcell edges over capacity of 8.8 M tracks, 14.6% used
   * - detailed route, extracted
     - +25.0
     - +7.6
     - 0 router violations after 6 iterations

The router first stopped with DRT-0073: 1,852 macro pins had no access point,
because place_macro with -exact had put the macros off the routing tracks.
Macro origins now sit on 0.048 um in x and 2.16 um in y, which puts every M4
pin on a track; the next route had none. The fill step then stopped with
DPL-0050, because LVT and SLVT cells need fill of their own flavor.
