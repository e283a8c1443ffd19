Integration notes
=================

Nannygai-ACQ is delivered as one flat hard block, ``nannygai_acq``, in two
revisions, A0 and B0, with the same outline, pins and base layers. A third,
C0, with B0's function at lower power and A0's outline and pins, is handed
over in release 1.1 without SIGNOFF PASS (its mutants check stays open as a
limitation of the sign-off command); its differences are at the end of these
notes. It routes
its signals on M2 to M7 and carries its own supply mesh up to M9. These notes
tell you what the chip top must provide and which files describe the block.
The ports, registers and result words are in the interface specification,
and the processing in the specification.

Outline and pins
----------------

The die is 314.496 um wide and 243.000 um high (76,422.5 um2), with its
origin at the lower left corner. Every signal pin is a fixed pin at the die
edge, on M4 at the east and west edges and on M5 at the south edge. The north
edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span along the edge
   * - west
     - M4
     - sample_strobe, sample_data[63:0], time_count[47:0]
     - y = 91.3 to 154.3 um
   * - east
     - M4
     - fwd_strobe, fwd_data[63:0]
     - y = 116.0 to 154.8 um
   * - east
     - M4
     - result_valid, result_ready, result_data[63:0]
     - y = 92.4 to 102.2 um
   * - south
     - M5
     - clk_core
     - x = 157.26 um
   * - south
     - M5
     - rst_core_n, scan_en, test_mode, scan_out[15:0]
     - x = 139.7 to 141.5 um
   * - south
     - M5
     - scan_in[15:0]
     - x = 15.8 to 139.7 um
   * - south
     - M5
     - rst_reg_n
     - x = 215.44 um
   * - south
     - M5
     - clk_reg
     - x = 251.58 um
   * - south
     - M5
     - reg_req, reg_write, reg_addr[7:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - x = 267.2 to 274.5 um

The LEF abstract gives each pin's exact rectangle. Place the block so that the
west pins face the sample source, the east pins the tracking channels and the
result sink, and the south pins the clock root and the host bridge.

Blockages and keep-outs
-----------------------

The block uses every routing layer from M1 to M7 over the whole die, so the
abstract blocks them there: route no chip wire across the block below M8. M8
holds the block's east-west supply straps, which the abstract lists as
blockages, and M9 its north-south straps, which are its VDD and VSS pins.
The straps leave 1.125 um between them, so leave M8 and M9 over the block to
its mesh and the bumps, and route no chip signal there. Keep other cells out of the die area. The block
needs no halo of its own beyond the die edge, since its pins lie on the edge
and its outer rows end in tap cells.

Power
-----

The block's supply grid turns direction on every layer: M1 and M2 rails under
the rows, M5 straps of each net every 5.4 um, M6 and M7 straps every 10.8 um,
and on top 2.0 um straps on M8 (east-west) and M9 (north-south), two of each
net in every 12.5 um. VDD and VSS are pins on the M9 straps.

Feed them from bumps at a 50 um pitch in each direction, each a 16 um pad over
the M9 straps: VDD bumps at 25 um plus multiples of 50 um and VSS bumps at
multiples of 50 um, in both x and y, measured from the die origin. These are
the feed points of the sign-off IR run (signoff/nannygai_acq.power.toml, made
from the routed DEF by scripts/power_sources.py): every point on an M9 strap
of the bump's net within its pad. The static drop at those points is 1.20% of
0.7 V at the typical corner and 110 mW (limit 3%), with 3 mW for each
fakeram7 macro and 2 mW for each fakeram_256x128. The drop of the chip's grid
above the block adds to this, so the chip's share of the 3% budget is what
the block leaves. A bump pattern with fewer points, or one offset from the
checkerboard, needs its own IR run.

Clocks and resets
-----------------

Drive ``clk_core`` at 1.024 GHz (976.5625 ps), 250 times the sample rate, so
that the sample strobes and the core clock keep a fixed phase. ``clk_reg`` is
asynchronous to it, at 128 MHz or slower. Each clock enters at its single pin
on the south edge and drives its own tree inside the block; balance the chip
tree to the pin and add the block's insertion delay below.

.. list-table:: Clock arrival at the block's registers, from the pin, routed and extracted
   :header-rows: 1

   * - clock
     - SS (mean)
     - TT (mean)
     - FF (mean)
     - skew at the registers
   * - clk_core
     - 330 ps
     - 246 ps
     - 200 ps
     - 27 ps
   * - clk_reg
     - 109 ps
     - 78 ps
     - 60 ps
     - under 3 ps

The figures are those of the A0 sign-off run named in the README (clock
arrivals of the functional mode, derates included in the skew); B0 has the
same tree. The Liberty models hold the clock tree's earliest and latest
arrival at each corner too.

Each domain has its own active-low reset. Hold each one low for at least
three edges of its clock with the clock running. The block synchronizes both
edges, so you can assert and release them at any time. A core reset stops a
search and drops forwarded words for its duration (interface specification,
Resets).

Timing budgets
--------------

All port delays count from the mean clock arrival at the block's registers,
so balance the chip-level clock to that point.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - delay outside the block
   * - sample_strobe, sample_data, time_count
     - west
     - clk_core
     - up to 440 ps input
   * - fwd_strobe, fwd_data
     - east
     - clk_core
     - up to 390 ps output
   * - result_valid, result_data, result_ready
     - east
     - clk_core
     - up to 490 ps input and output
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - south
     - clk_reg
     - up to 3.5 ns input and output

Every input is assumed driven by a BUFx2 and every output loaded with 5 fF.
The constraints are ``constraints/func.sdc`` (functional mode) and
``constraints/shift.sdc`` (scan shift, both clocks at 10 ns).

Register port
-------------

The register port is a four-phase handshake on ``clk_reg`` (interface
specification, Register port). The block samples ``reg_req`` at a clk_reg
edge, passes the request to the core domain through a two-flop synchronizer,
performs the access there within six clk_core cycles, and returns the
acknowledge through a second two-flop synchronizer. With clk_reg at 128 MHz
and clk_core at 1.024 GHz the core side ends within one clk_reg period, so
``reg_ack`` rises at the third clk_reg edge after the one that samples
``reg_req`` high, and falls at the third edge after the one that samples it
low. Hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of
``reg_req`` until ``reg_ack`` is high. ``reg_rdata`` is valid while
``reg_ack`` is high.

Sample forwarding
-----------------

``fwd_data`` repeats ``sample_data`` exactly three clk_core cycles later, with
no dependence on the engine's state, so the tracking channels can time their
code phase from the capture tag. The path has one register at the west pins,
one near the middle of the die and one at the east pins.

Test
----

Scan uses 16 chains: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold
the clk_core flops, in lengths that differ by at most one, and chain 15 holds
the clk_reg flops. Every scan flop is an SDFHx1 with only an inverted output,
so each flop inverts the data that it shifts. Hold ``scan_en`` and
``test_mode`` high while shifting, and low in functional use. ``test_mode``
bypasses the reset synchronizers, so the reset ports then act directly. Every
scan flop's SE pin follows ``scan_en`` through the block's own buffer tree
(``make check-scan-enable``), so drive ``scan_en`` from one chip net.

Memories
--------

The block contains 14 single-port SRAM macros: three fakeram7_2048x39
(capture pair, twiddle table), eight fakeram_256x128 (work banks) and three
fakeram7_256x256 (replica spectrum pair, code store). They have a typical
Liberty view only, so timing on them is an estimate that carries a 10%
derate, and their power is the estimate given above.

Views
-----

``make views`` writes A0's views into the build folder's ``views/`` and
``make b0-views`` B0's into ``b0/views/``, each from its routed database; the
GDS is in ``final/`` and ``b0/final/``. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - nannygai_acq.gds
     - layout with the kit's cells merged; the SRAMs are abstract views
   * - nannygai_acq.lef
     - abstract: pins with layers, M1 to M7 blocked over the die, M8 straps
       as blockages, VDD and VSS pins on the M9 straps
   * - nannygai_acq_ss.lib, _tt.lib, _ff.lib
     - timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written with only that corner loaded
   * - nannygai_acq.v, nannygai_acq_pg.v
     - final netlist without and with supply pins
   * - nannygai_acq.spef
     - parasitics of the kit's one set of extraction rules, for every corner
   * - nannygai_acq_func.sdc, nannygai_acq_shift.sdc
     - constraints of each mode as read back by the layout tool

``make check-views`` (``b0-check-views``) compares each model's port timing
with flat timing of the routed block at the same corner, and the LEF pins with
the DEF pins; the largest difference it allows is 2 ps. Arcs through a macro
are estimates in every model, as are the macros' power and thus the IR drop.
The models describe functional mode alone; the reset and scan inputs have no
arcs (README.txt beside the views says why).

Revisions
---------

A0 and B0 have the same outline, pins, base layers and timing figures; B0
differs only in metal and vias (``make b0-gds``, ``make b0-compare``). Both
return the same ID. Firmware can tell them apart by STATUS[3]: write TRIGGER
while CAPTURE_BUSY is high, and B0 then reads OVERRUN as 1, while A0 always
reads 0. Of candidates with equal keys, A0 lists the later arrival first, B0
the lower code phase first (interface specification).

A0 keeps a fault of its candidate list that B0 and every later revision
mend. A satellite that starts while the resolver still turns the ring after
the satellite before it (within about ten cycles of that satellite's last
result word, or on the first satellite of a search after the detector's
clock gate stopped such a turn) can list up to two entries of the satellite
before, marked as that satellite's and possibly detected. On A0, firmware
can recognise such entries, because they repeat the code phase, bin,
hypothesis and powers of an entry in the previous satellite's list, and a
core reset between searches clears them. B0's OVERRUN flag is set
only by a trigger that the engine ignores: a trigger is either accepted or
flagged, never both. Each later revision (C0, D0, E0) carries the same two
repairs in metal, from its own spare cells (``eco/README.rst``).

Revision C0
~~~~~~~~~~~

C0 is a full-mask revision with B0's function, built to draw about a third
less power (``doc/power.rst``). To firmware C0 is B0: the same register map,
ID, result words, forward latency, tie rule and OVERRUN flag; B0's bench
passes on it unchanged. It goes into A0's slot, but it is a new layout: its
port arcs are not A0's, and the chip's timing is to be run again with C0's
views (``make c0-views``: abstract, netlists, SPEF, SDC and a timing model at
each of SS, TT and FF, each written in a session of its own and checked
against flat timing by ``make c0-check-views``). Physically it differs as
follows (records ``runs/c0_clock_gates.rst``, ``runs/c0_drop_in.rst``,
``runs/c0_power.rst`` and ``runs/c0_port_groups.txt``):

- Outline, pins and grid: A0's. The outline is computed from A0's netlist,
  every signal pin is placed at A0's place, layer and size
  (``c0/a0_pins.tcl``), and the power grid script and its feed points are
  A0's. ``make c0-compare-views`` finds the outline and all 359 LEF pins
  equal to A0's.
- Clock: each SRAM has its own clock gate and its read-data register
  another; each macro gate hangs on the register tree through a buffer of
  its own, so that the macro is clocked ahead of the registers that drive
  its pins, and a buffer between the clock port and the tree's root centres
  the mean insertion on A0's. Mean clock insertion at the registers, which
  the port budgets count from: 331.6, 244.9 and 195.9 ps at SS, TT and FF,
  against A0's 329.7, 246.5 and 199.6 (sign-off's clocks check, c0-signoff-6);
  on the views, within 15 ps of A0's at each corner (+5.4, +1.9, -0.3 ps,
  ``make c0-compare-views``). Skew at the registers 29.0 ps (A0 26.8); port
  skew 12.8 ps (A0 12.9). The models' earliest and latest clock tree paths, which the
  SRAM clock pins set in both revisions, are 25 to 31 ps earlier than A0's
  at SS. A chip whose tree was balanced to A0's mean insertion needs no
  change for C0's.
- Power and energy on the whole workload run of the B0 bench (sign-off's
  power check, c0-signoff-6, at TT): 73.9 mW against A0's 110.3, and 26,021
  nJ against 38,831 over the run's 352.1 us. The static IR drop at that
  power is 0.90% on VDD and 1.21% on VSS (A0 0.90% and 1.20%); the chip's
  bumps and grid need no change.
- Port timing: every port arc meets the specification's budgets against
  C0's mean clock arrival. The arcs themselves are not A0's, since the
  repair and the placement of the port registers differ. The worst arc of
  each port group at SS, against A0's worst of the same group (ps; for
  outputs the latest clock-to-output, for inputs the largest setup
  requirement; + is worse for the chip):

  ============== ===================== ======= ======= ========
  group          arc                   C0      A0      change
  ============== ===================== ======= ======= ========
  fwd_data       clock-to-output, max   661.4   661.2     +0.2
  fwd_strobe     clock-to-output, max   602.9   477.0   +125.9
  reg_ack        clock-to-output, max   247.5   258.6    -11.1
  reg_rdata      clock-to-output, max   287.2   323.5    -36.3
  result_data    clock-to-output, max   533.6   508.9    +24.7
  result_valid   clock-to-output, max   487.5   486.1     +1.4
  scan_out       clock-to-output, max   770.9   855.2    -84.3
  reg_addr       setup                   62.0    56.6     +5.4
  reg_req        setup                  311.2   407.0    -95.8
  reg_wdata      setup                   78.6    58.7    +19.9
  reg_write      setup                   56.5    42.2    +14.3
  result_ready   setup                   41.1    25.7    +15.4
  sample_data    setup                  -78.8   -53.3    -25.5
  sample_strobe  setup                 -166.1  -156.2     -9.9
  time_count     setup                   -2.2     9.5    -11.7
  ============== ===================== ======= ======= ========

  Single arcs moved more than the groups' worst: fwd_data[20] leaves
  133.7 ps later than its A0 arc, but no later than A0's latest fwd_data bit.
  fwd_strobe leaves 125.9 ps later than in A0 at SS (89.0 at TT, 68.3 at
  FF), still before the latest fwd_data bit; both are outputs on clk_core
  within the east budget, so a receiver closed on A0's arcs with less margin
  than the budget must be timed again.

  For hold at the receiver, scan_out's earliest arc sets the margin: at FF
  it is 209.5 ps (A0 248.6), 39.1 ps earlier, and scan_out[4] leaves
  99.6 ps earlier than its own A0 arc. reg_rdata's earliest at FF is 106.0
  ps (A0 127.4) and reg_ack's 120.2 ps (A0 127.4). Of the inputs,
  sample_data needs 16.4 ps more hold at FF (154.1 against 137.7 ps) and
  time_count 9.1 ps more (145.6 against 136.5).

  The whole table, each group at each corner with the arc that changed most,
  is ``runs/c0_port_groups.txt`` (from ``make c0-compare-views``);
  ``make c0-compare-arcs``, which holds every arc to A0's within 15 ps,
  fails on C0 and is kept as a listed miss.
- Test: the new clock gates take ``scan_en`` on their test enable and open in
  shift; the 16 chains are stitched anew (935 or 934 flops on clk_core, 80 on
  clk_reg).

Revision D0
~~~~~~~~~~~

D0 is C0 at a core clock of 1.2288 GHz (clk_core 813.802 ps, 300 times the
sample rate), for a shorter time to first fix. To firmware it is C0 and B0:
the same register map, ID, result words, forward latency of 3 cycles, tie
rule and OVERRUN flag; the B0 bench passes on it at D0's period. A search
takes 59,824 cycles per bin and hypothesis (C0 59,796), 48.7 us at 1.2288
GHz against C0's 58.4 us at 1.024 GHz. D0 goes into A0's slot
(outline and all 359 pins equal to A0's, ``make d0-compare-views``), but
the chip's clock must run at 1.2288 GHz at D0's slot, and the chip's timing
is to be run with D0's views (``make d0-views``: abstract, netlists, SPEF,
SDC of both modes and timing models at SS, TT and FF, each written in a
session of its own from D0's constraints; ``make d0-check-views`` finds them
within 0.74 ps of flat timing). Records: ``runs/d0_layout.rst``,
``runs/d0_power.rst`` and ``runs/d0_port_groups.txt``; sign-off run
d0-signoff-2.

- Clock: the port budgets in ns are C0's (west 440 ps, east 390 and 490 ps
  outside the block), so the block's share of each period is 162.8 ps smaller
  at every clk_core port: 373.8, 423.8 and 323.8 ps inside. D0 keeps C0's
  tree structure (a gate and a buffer of its own for each SRAM, a buffer
  between the clock port and the root). Mean clock insertion at the port
  registers, from which the budgets count (sign-off's clocks check,
  d0-signoff-2): 375.6, 280.8 and 227.0 ps at SS, TT and FF, against C0's
  331.6, 244.9 and 195.9; on the views 374.7, 279.5 and 225.6 ps, +45.7,
  +37.2 and +32.2 ps on C0's. Skew at the registers 27.6 ps (plan 30; C0
  29.0); port skew 14.0 ps at SS (C0 12.8). A chip whose tree was balanced
  to C0's mean insertion must move D0's clock 46 ps earlier at SS, or time
  the ports with D0's views as they are.
- Power and energy on the whole workload run of the B0 bench (sign-off's
  power check, at TT): 85.0 mW (C0 73.9) and 25,116 nJ over 295.3 us (C0
  26,021 nJ over 352.1 us; goal 29,900 nJ). The static IR drop at that power
  is 1.11% on VDD and 1.17% on VSS, so the chip's bumps and grid need no
  change.
- Port timing: every port arc meets the budgets at D0's period against
  D0's mean clock arrival (sign-off's slack check: worst input setup +23.9
  ps from result_ready in d0-signoff-2; worst output setup +121.5 ps at
  result_data[57] and output hold +44.2 ps at FF in d0-signoff-1, before the
  metal ECO, which touches no net on a path to an output port). The worst arc of each group on the views,
  against C0's (ps, counted from the clock port, so D0's later insertion is
  in them; for outputs the latest clock-to-output at SS and the earliest at
  FF, for inputs the largest setup requirement at SS and the largest hold
  requirement at FF; + is worse for the chip):

  ============== =================== ======= ======= ======= ======= ========
  group          figure              D0 SS   C0 SS   change  D0 FF   C0 FF
  ============== =================== ======= ======= ======= ======= ========
  fwd_data       clock-to-output      595.1   661.4   -66.3   287.0   307.4
  fwd_strobe     clock-to-output      549.8   602.9   -53.1   294.1   324.3
  reg_ack        clock-to-output      340.2   247.5   +92.7   160.3   120.2
  reg_rdata      clock-to-output      351.2   287.2   +64.0   131.7   106.0
  result_data    clock-to-output      534.8   533.6    +1.3   268.3   247.2
  result_valid   clock-to-output      495.2   487.5    +7.7   275.4   254.7
  scan_out       clock-to-output      699.4   770.9   -71.4   189.6   209.5
  reg_addr       setup / hold         108.2    62.0   +46.2    19.8    18.7
  reg_req        setup / hold         393.5   311.2   +82.3    17.8    17.0
  reg_wdata      setup / hold         101.8    78.6   +23.2    22.0    22.7
  reg_write      setup / hold          66.4    56.5    +9.9    14.0    12.4
  result_ready   setup / hold        -127.7    41.1  -168.8   174.8   131.0
  sample_data    setup / hold         -78.8   -78.8    -0.0   164.8   154.1
  sample_strobe  setup / hold        -123.3  -166.1   +42.9   144.8   149.8
  time_count     setup / hold         -87.1    -2.2   -84.9   168.2   145.6
  ============== =================== ======= ======= ======= ======= ========

  The FF columns are the earliest clock-to-output of each output group and
  the largest hold requirement of each input group. result_ready now
  drives only the skid buffer's registers and select, so its setup
  requirement fell by 168.8 ps; every clk_core output leaves earlier at SS
  than C0's except result_data and result_valid (+1.3 and +7.7 ps). At FF,
  scan_out's earliest arc is 189.6 ps (C0 209.5), 19.9 ps earlier, and
  result_ready's hold requirement is 43.8 ps larger. The register port's
  arcs moved by up to 92.7 ps at SS against a 3.5 ns budget. The whole
  table, each group at each corner with the arc that changed most, is
  ``runs/d0_port_groups.txt`` (from ``make d0-compare-views``, which holds
  the outline and pins to A0's and prints the means).
- Spare cells: 101 groups, 3.52% of cell area, every cell within 28.5 um,
  four scan flops in each. The control registers' read data and
  status-flag logic keep 166.1 ps of setup slack at SS on the routed design
  (``make d0-check-control-slack``, at least 100 ps), so a metal-only
  change of B0's kind (13 gates into the status read) fits within the
  period.
- Test: 15 chains of 983 or 984 flops on clk_core and one of 80 on clk_reg,
  stitched anew; the shift simulation through all 16 chains is clean.

Revision E0
~~~~~~~~~~~

E0 is C0 in a smaller block, for a chip whose die must shrink: C0's RTL,
netlist, constraints and clock (1.024 GHz), in a die of 287.604 by 222.210
um (63,908.5 um2, 16.4% under A0's). To firmware it is C0 and B0: the same
register map, ID, result words, forward latency of 3 cycles, tie rule and
59,796 cycles per bin. E0 is not a drop-in for A0: the chip's floorplan is
redrawn for the smaller die, and the chip's timing is to be run with E0's
views (``make e0-views``: abstract, netlists, SPEF, SDC of both modes and
timing models at SS, TT and FF, each written in a session of its own;
``make e0-check-views`` finds them within 1.14 ps of flat timing). Records:
``runs/e0_floorplan.rst``, ``runs/e0_layout.rst``, ``runs/e0_power.rst``
and ``runs/e0_port_groups.txt``; sign-off run e0-signoff-2.

- Outline and pins: every bus keeps A0's edge, layer and order along the
  edge, at E0's places (``make e0-compare-views`` holds the 359 pins' names,
  directions and uses to C0's and prints the rest).

  ====== ============ ================================ ===========================================
  edge   pins, layer  span (um from the die's corner)  buses, in order
  ====== ============ ================================ ===========================================
  west   113, M4      y 83.484 to 141.084              time_count, sample_data, sample_strobe
  east   131, M4      y 90.156 to 147.228              result_data, result_ready, result_valid,
                                                       fwd_data, fwd_strobe
  south  113, M5      x 14.412 to 251.436              scan_in, test_mode, scan_out, scan_en,
                                                       rst_core_n, clk_core (x 143.820), rst_reg_n,
                                                       clk_reg, the register port
  ====== ============ ================================ ===========================================

- Clock: the tree has no buffer between the clock port and the root.
  Mean clock insertion at the registers, from which the port budgets count
  (sign-off's clocks check, e0-signoff-2): 314.9 ps at SS; on the views
  314.6, 234.6 and 189.8 ps at SS, TT and FF, against C0's 329.0, 242.3 and
  193.4 (-14.4, -7.7 and -3.6 ps; plan 300 at SS). Skew at the registers
  19.4 ps (plan 30; C0 29.0); port skew 9.2 ps at SS (C0 12.8). clk_reg's mean
  insertion is 124.0, 90.9 and 71.8 ps (C0 103.0, 73.1 and 56.7).
- Power and energy on the whole workload run of the B0 bench (sign-off's
  power check, at TT): 74.5 mW (C0 73.9) and 26,242 nJ over 352.1 us (C0
  26,021). The static IR drop is 1.27% on VDD and 1.38% on VSS, fed from the
  chip's bump lattice at 50 um with 30 bumps a rail over E0's die
  (``signoff/nannygai_acq_e0.power.toml``); a chip that places E0 elsewhere on
  the lattice must feed the M9 straps at least as densely.
- Port timing: every port arc meets the budgets against E0's mean clock
  arrival (sign-off's slack check: worst input setup +93.3 ps from
  result_ready, +144.6 ps from time_count, +213.7 ps from sample_data; input
  hold at FF at least +11.3 ps, at reg_wdata). The worst arc of each group
  on the views, against C0's (ps, counted from the clock port, so the
  insertion is in them; for outputs the latest clock-to-output at SS and the
  earliest at FF, for inputs the largest setup requirement at SS and the
  largest hold requirement at FF; + is worse for the chip):

  ============== =================== ======= ======= ======= ======= ========
  group          figure              E0 SS   C0 SS   change  E0 FF   C0 FF
  ============== =================== ======= ======= ======= ======= ========
  fwd_data       clock-to-output       658.7   661.4    -2.7   252.7    307.4
  fwd_strobe     clock-to-output       567.7   602.9   -35.2   318.3    324.3
  reg_ack        clock-to-output       342.3   247.5   +94.8   168.8    120.2
  reg_rdata      clock-to-output       415.3   287.2  +128.1   144.2    106.0
  result_data    clock-to-output       486.8   533.6   -46.8   244.1    247.2
  result_valid   clock-to-output       472.1   487.5   -15.4   248.2    254.7
  scan_out       clock-to-output       792.5   770.9   +21.6   245.0    209.5
  reg_addr       setup / hold          162.1    62.0  +100.0    31.5     18.7
  reg_req        setup / hold          418.1   311.2  +106.8    -4.5     17.0
  reg_wdata      setup / hold          186.9    78.6  +108.3    41.7     22.7
  reg_write      setup / hold          139.0    56.5   +82.5    -8.7     12.4
  result_ready   setup / hold           40.1    41.1    -1.0   136.1    131.0
  sample_data    setup / hold          -59.5   -78.8   +19.3   143.7    154.1
  sample_strobe  setup / hold          -35.6  -166.1  +130.5   101.8    149.8
  time_count     setup / hold            4.3    -2.2    +6.5   155.2    145.6
  ============== =================== ======= ======= ======= ======= ========

  The clk_core outputs leave no later than C0's at SS. At FF, fwd_data's
  earliest arc is 252.7 ps (C0 307.4), 54.7 ps earlier, which the chip's
  hold at the forward port must allow for; sample_strobe needs 130.5 ps more
  setup at SS, still 35.6 ps inside the edge. The register port's arcs move
  by up to 128.1 ps at SS against its 3.5 ns budget, with clk_reg's tree
  21 ps later than C0's. The whole table, each group at each corner with
  the arc that changed most, is ``runs/e0_port_groups.txt``.
- Spare cells: 90 groups, 3.41% of cell area, every cell within 25.0 um,
  four scan flops in each. The control registers' read data and
  status-flag logic keep 194.9 ps of setup slack at SS on the routed design
  (``make e0-check-control-slack``, at least 100 ps), so a metal-only change
  of B0's kind fits within the period.
- Test: 15 chains of 934 or 935 flops on clk_core and one of 80 on clk_reg;
  the shift simulation through all 16 chains is clean.
