E0 layout: clock tree and closure
=================================

E0 lays out C0's netlist in E0's outline (``runs/e0_floorplan.rst``) with
C0's constraints at 976.6 ps. The stages are C0's except the floorplan,
the placement's density plan and the clock tree; routing, the hold ECO and
the GDS merge are A0's. The figures come from e0-layout-2 (``make e0-gds``
of commit b9fbc2a, 4 threads) and, where a row says so, from the whole
sign-off run e0-signoff-1 on it.

Stage by stage
--------------

Setup at SS and hold at FF, ps, from the flow's own reports (placement with
ideal clocks, the tree and global route on estimated wires, routing on
extracted wires).

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - note
   * - placement
     - -13.7
     - -32.6
     -
     - C0 -33.2 at the same stage; the worst paths are the twiddle square
       and the butterfly's second product
   * - clock tree and repair
     - +29.2
     - 0
     - +8.7 (func), +15.0 (shift)
     - 1,558 buffers and 289 hold buffers
   * - global route and repair
     - +19.1
     - 0
     - +10.5
     - overflow 0; 218 hold buffers
   * - detailed route
     - +35.2
     - 0
     - +10.6
     - 0 violations
   * - hold ECO
     - +35.2
     - 0
     - +10.9 (func), +10.5 (shift)
     - 4 hold buffers in shift mode

Clock tree
----------

The plan asks for 300 ps of insertion and 30 ps of skew, without C0's
buffer between the clock port and the root, which only put C0's insertion
on A0's (``e0/flow/cts.tcl`` leaves it out). With C0's settings otherwise,
the tree builder gave 388 to 404 ps at SS on placement estimates
(e0-layout-1), 60 ps more than C0's 327 to 342 ps with its extra buffer.
The clock path to a register of the FFT group showed why: a BUFx4 as the
root tree's leaf that drives the group gates (65.1 ps, 43 ps slew) and
BUFx4 leaves at the registers (54.9 ps), with seven levels below the FFT
group's gate.

.. code-block:: text

     1   16.0   21.5   32.5   54.0 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
     2   10.6   43.1   65.1  119.1 ^ clkbuf_leaf_0_clk_core/Y (BUFx4_ASAP7_75t_L)
     2    5.2   23.5   34.9  154.0 ^ u_fft_clock_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
   ...
    14    9.5   37.7   54.9  442.8 ^ clkbuf_leaf_207__016002_/Y (BUFx4_ASAP7_75t_L)

The tree stage alone was run three times on e0-layout-1's placement, each
change aimed at one of those causes:

.. list-table:: Tree trials (e0-tree-trials), SS, placement estimates
   :header-rows: 1

   * - setting
     - insertion
     - skew
     - buffers
     - setup after repair
   * - C0's (BUFx4 to BUFx12f, clusters of 24 over 40 um, skew bound 25 ps)
     - 388.2 to 403.9
     - 15.7
     - 1,040
     - +28.2
   * - without BUFx4
     - 324.6 to 334.2
     - 9.6
     - 795
     - +29.2
   * - without BUFx4, clusters of 40 over 60 um
     - 372.2 to 389.4
     - 17.2
     - 645
     - +26.5
   * - skew bound 30 ps
     - 388.2 to 403.9
     - 15.7
     - 1,040
     - +28.2

Without BUFx4 the group gates' driver and the leaves are BUFx8 and BUFx12f,
and the tree is 64 ps earlier with a quarter fewer buffers. Larger clusters
made the leaves slower again, and the skew bound changed nothing, so only
the buffer list was taken into ``e0/flow/cts.tcl``. The tree still has
fanout-of-one levels that balance the gated groups against the free
branches, which keeps it above the plan's 300 ps.

Sign-off
--------

The whole sign-off e0-signoff-1 (``make e0-signoff SIGNOFF_FLAGS=--record``
at commit b9fbc2a with E0's mutants row in ``signoff/pending``, 40 minutes
for the whole command) gave SIGNOFF OPEN: 27 checks passed, only the
mutants check open on its ``tool:`` row (excerpt ``runs/signoff_e0.txt``,
E0's rows of ``runs/signoff.csv``). The own checks that ``make e0-signoff``
runs first all passed: floorplan and scan targets on the placed and the
routed design, region densities, scan enable, SRAM gates, control slack,
scan shift, four-state reset, views and C0's clock-gate bench.

.. list-table::
   :header-rows: 1

   * - figure
     - E0 (e0-signoff-1)
     - C0 (c0-signoff-5)
   * - setup at SS
     - +48.0 ps (the twiddle square, ``u_twiddle.square.held_im[2]`` into
       ``re_low_im_low[19]``)
     - +55.2 ps
   * - hold at FF
     - +11.3 ps (func, reg_wdata), +7.0 ps (shift)
     - +9.6 ps
   * - mean insertion at SS, skew, port skew
     - 314.9 ps, 19.4 ps, 9.2 ps
     - 331.6 ps, 29.0 ps, 12.8 ps
   * - die area, cell area
     - 63,908.5 um2, 10,517 um2
     - 76,422.5 um2, 10,495 um2
   * - routed wire
     - 693.1 mm
     - 700.4 mm
   * - power, workload energy
     - 74.5 mW, 26,242 nJ
     - 73.9 mW, 26,021 nJ
   * - IR drop VDD, VSS
     - 1.27%, 1.38%
     - 0.90%, 1.21%

The worst setup paths of both modes are in ``runs/worst_paths_e0.txt``
(``make e0-worst-paths``). The input paths from result_ready keep +93.3 ps
at sign-off (into ``u_result_stream.result_data[10]``), against +129.0 ps
into ``u_peak_resolver.state[1]`` and +155.4 ps into ``result_data[10]`` at
E0's placement with ideal clocks (a re-time of the placed database on the
flow's placement estimates). The budget counts from the mean clock arrival,
so, as in D0, the insertion cancels and the tree's early and late spread and
the hold buffers on the port's paths take the difference (runs/d0_layout.rst,
Finding D2 at sign-off).

Spares, SLVT and the SRAM clock lead
------------------------------------

Spare groups sit on a grid whose pitch the 30 um reach sets
(``flow/spares.tcl``: at most 34 um, here 27.5 um on an 11 by 8 grid, with
one more group at the detector and one at the control registers): 90
groups, 3.41% of cell area on the routed design, every cell within 25.0 um
of a group, four scan flops in each (``make e0-check-final``). The control
registers' read data and status-flag logic keep 195.0 ps of setup slack at
SS on the routed design (``make e0-check-control-slack``, bar 100).

.. list-table:: Threshold flavors (``make e0-vt-share``), e0-layout-2
   :header-rows: 1

   * - stage
     - SLVT cells
     - SLVT leakage over LVT at TT
   * - placement
     - 2,332 of 62,284 (3.7%)
     - 14.8 uW
   * - global route
     - 2,486 of 65,229 (3.8%)
     - 15.7 uW
   * - routed (final)
     - 2,486 of 65,233 (3.8%)
     - 15.7 uW

Every SLVT cell comes from the flow's repair at placement and after the
tree; synthesis chose none.

Each SRAM is clocked through its own gate, hung on the register tree above
its pin registers as in C0 (``make e0-check-sram-gates``: 14 of 14, 1,894
read-data registers through their data gates). At FF every macro leads its
earliest pin register by 23.2 to 45.9 ps, and the macro pins keep at least
20.1 ps of hold slack over the macros' 50 ps input hold (``make
e0-sram-clock-lead``). The gate enables are timed as gating checks by
sign-off's timing, as in C0.
