D0 layout: the freeze run and its closure
=========================================

D0's RTL (``d0/rtl/``: result stream, candidate list, butterfly, twiddle
products, spectrum multiplier and FFT control) laid out with D0's stages at
813.802 ps on A0's outline and pins. The run d0-layout-1 (``make d0-gds`` of
commit e49f105, the RTL freeze) and d0-layout-2 (``make d0-gds`` of commit
f44c405 on a new build folder, 4 threads; the stages' inputs are the same)
gave the same figures at every stage; the figures below are read from
d0-layout-2's logs, and the sign-off figures from d0-signoff-1 on it.

Synthesis: 60,504 cells, 14,831 registers, 38,567 um2 (C0's RTL at D0's
period, run d0-base: 57,736 cells). The added cells are the register stages
of the butterfly products, the spectrum multiplier and the look-ahead
compare, and their wider repair.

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
     - -29.3
     - -62.7
     -
     - 7 endpoints under 0 (d0-base: -71.0, -266.1, 12 endpoints)
   * - clock tree and repair
     - +8.7
     - 0
     - +8.2 (func), +15.0 (shift)
     - before repair -66.9 / -62.5 (propagated clocks, no repair yet)
   * - global route and repair
     - +11.0
     - 0
     - +16.3
     - overflow 0 after the router's iterations (346, 48, 1, 0 tracks)
   * - detailed route
     - +16.5
     - 0
     - +14.7
     - 0 router violations
   * - hold ECO
     - +16.5
     - 0
     - +14.5 (func), +10.1 (shift)
     - 35 new or resized cells, 70 nets routed again, 0 router violations

The freeze bar is 5% of the period, -40.7 ps at placement. The failing
endpoints at placement (``make d0-endpoints``), grouped by start and end:

.. code-block:: text

   7 endpoints under 0 ps
   unit                         endpoints  worst ps
   u_butterfly                          3     -29.3
   scan_out                             1     -10.8
   u_twiddle                            3      -6.7

    worst ps endpoints  start -> end
       -29.3         1  u_butterfly.gen_product[*].product.third[*][*] -> u_butterfly.gen_product[*].product.real_sum[*]
       -10.8         1  u_sample_port.forward_east_data[*] -> scan_out[*]
        -7.5         1  u_fft_control.pass_inverse -> u_butterfly.term_re[*][*]
        -6.7         1  u_twiddle.square.sum[*] -> u_twiddle.square.sum_low_difference_low[*]
        -4.5         1  u_twiddle.square.square_re[*] -> u_twiddle.cube.high_low[*][*]
        -3.3         1  u_butterfly.gen_product[*].product.third[*][*] -> u_butterfly.gen_product[*].product.real_carry[*]
        -0.7         1  u_twiddle.square.difference[*] -> u_twiddle.square.sum_low_difference_high[*]

The clock tree's repair closes all seven: no endpoint of the placed run
needed another RTL stage.

Paths that the plan named
-------------------------

From ``make d0-endpoints D0_ENDPOINT_BOUND=120`` on the placed design (ideal
clocks), against the baseline d0-base:

.. list-table::
   :header-rows: 1

   * - path
     - D0 placed (ps)
     - d0-base placed (ps)
   * - from result_ready (finding D2): into the stream's output and skid
       registers
     - +96.5 (64 endpoints, ``result_ready -> u_result_stream.result_data``);
       no path from result_ready reaches the resolver
     - +55.0 into ``u_peak_resolver.state``
   * - the insertion loop (finding D3): ``list.order_above`` into the entries
     - +75.0 (``entry_payload``), +75.4 (``entry_phase_inverted``), +82.7
       (``entry_key``)
     - +60.5 into ``u_detector.list``
   * - the look-ahead compare, outside the loop: peak key and phase into the
       registered compares
     - +20.1 (``peak_power -> list.key_above``), +29.4
       (``peak_phase -> list.order_above``)
     - (not present)
   * - into the control registers (finding D4)
     - +166.1 on the routed design (``make d0-check-control-slack``, from
       ``u_register_bridge.access_valid`` into ``access_read_data``), bar 100
     - +178.9 at placement

Finding D2 at sign-off
~~~~~~~~~~~~~~~~~~~~~~

The paths from result_ready keep the least setup slack of the sign-off,
+24.5 ps into ``u_result_stream.results_done`` (d0-signoff-1, SS setup
report), where placement gave +96.5 ps into ``result_data[54]`` and +115.5 ps
into ``results_done`` (d0-layout-2). Both stages read the same SDC, in which
the 490 ps input delay of result_ready is counted from the mean clock arrival
(``at_mean_arrival clk_core``). With ideal clocks at placement that is the
clock edge itself. At sign-off it is the clock pin of the register nearest
the mean insertion of 375.6 ps, ``u_butterfly.twiddle_difference[2][12]``.

.. list-table:: Setup terms of the result_ready paths at SS, ps
   :header-rows: 1

   * - term
     - placement, ``result_data[54]`` (d0-layout-2)
     - placement, ``results_done`` (d0-layout-2)
     - sign-off, ``results_done`` (d0-signoff-1)
   * - clock at the reference register, late
     - 0 (ideal)
     - 0 (ideal)
     - 402.9
   * - input delay
     - 490.0
     - 490.0
     - 490.0
   * - data path cells
     - 150.5
     - 110.2
     - 159.4
   * - data path wires
     - 5.2
     - 4.8
     - 2.2
   * - capture edge
     - 813.8
     - 813.8
     - 813.8
   * - clock at the capture register, early
     - 0 (ideal)
     - 0 (ideal)
     - 342.8
   * - uncertainty
     - 30.0
     - 30.0
     - 30.0
   * - setup time (slew at D)
     - 41.6 (18.1)
     - 63.3 (113.7)
     - 47.6 (91.9)
   * - slack
     - +96.5
     - +115.5
     - +24.5

Against the placement worst, the 72.0 ps are 60.1 ps of clock, 8.9 ps more
in cells, 3.0 ps less in wires and 6.0 ps more setup time. On the one
endpoint ``results_done`` the loss is 91.0 ps. The clock takes 60.1 ps and
the cells 49.2 ps, of which 57.8 ps are two hold buffers (``hold11607``,
``hold11608``) that the hold repair after the clock tree put between the
input buffer and the AND4 gate. The AND4 gate is about 8 ps faster on its
extracted load (5.4 fF against an estimate of 6.8 fF), and its sharper edge
takes 15.7 ps off the setup time. ``result_data[54]`` falls from +96.5 to
+45.1 ps in the sign-off's slack list, with 58.7 ps of clock and a 39.4 ps
hold buffer (``hold11413``) in its path. The sign-off report shows the clock
terms directly:

.. code-block:: text

                       0.0301    0.0015    0.4029 ^ u_butterfly.twiddle_difference[2][12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
                                 0.4900    0.8929 ^ input external delay
        1    0.6924    0.0115    0.0252    0.9385 ^ hold11607/Y (BUFx2_ASAP7_75t_R)
        1    0.6409    0.0136    0.0327    0.9713 ^ hold11608/Y (BUFx4_ASAP7_75t_R)
                       0.0257    0.0005    1.1566 ^ u_result_stream.results_done$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    1.1266   clock reconvergence pessimism
                                           0.0245   slack (MET)

The insertion delay itself cancels, because the port's budget moves with the
clock. The spread between early and late clock arrival does not. The setup
check takes the reference register's late arrival (402.9 ps) against the
capture register's early arrival (342.8 ps), and no reconvergence pessimism
is given back, although both clock paths share the tree down to
``clkbuf_0_clk_core``. Of the 60.1 ps, 4.9 ps is the capture register
sitting below the mean (370.7 against 375.6 ps, midway between early and
late) and 55.2 ps is the early and late split at the two registers. Without
the SDC's derates of 0.95 and 1.05 the difference is 22.9 ps (5.0 ps between
the registers and 17.9 ps from the library's low and high pin capacitances
for early and late), so the derates account for 37.2 ps. The same spread
works against hold through the zero minimum input delay, which is why the
repair padded this path (hold slack +21.1 ps into ``results_done`` at FF,
d0-signoff-1), and the padding then costs setup again. Placement with ideal
clocks shows neither. A later revision that keeps the 490 ps budget on
result_ready loses the early and late spread of its own tree on these paths
in the same way (60.1 ps on D0's tree), so you should read their placement
slack with that much held back.

The placement columns come from a re-time of d0-layout-2's placed database
on the flow's placement estimates, which gives the same slacks as ``make
d0-endpoints``. The sign-off column takes its clock arrivals, setup time and
slack from d0-signoff-1's SS setup report. Its split into cells and wires,
the early and late arrivals and the figures without derates come from the
routed database (``build/d0/eco/eco.odb``) timed on d0-signoff-1's SS
parasitics with the reference register that sign-off chose, which gives the
same +24.5 ps. The layout tool picks another register as nearest the mean
(``u_butterfly.gen_product[1].product.product_re[6]``, 404.4 ps late) and
then reports +23.1 ps. Nothing was rebuilt for these figures.

Resources
---------

- SLVT: synthesis maps to RVT and LVT only (the synthesis flavors of the
  Makefile). SLVT enters only where the flow's repair picks it: the repair
  of slew and capacitance at placement (``repair_design``; 4.0% of the cells
  at placement) and the setup repair after the clock tree and at global
  route (``repair_timing -setup``) on the paths that fail setup. On the
  final layout SLVT is 3,994 of 72,307 standard cells (5.5%), 3,506 of them
  cells that the flow added (buffers and repair cells); the others lie in the twiddle unit (159), the
  butterfly (137), the result stream (50), the spectrum multiplier (32) and
  ten units with 24 or fewer. They cost 25.2 uW of leakage at TT over the
  same cells in LVT (``make d0-vt-share``; all SLVT leakage 27.9 uW). The
  limit is 35%.
- Datapath band: 23.1% of its area in cells at placement against the plan's
  50% (``make d0-band-density``; channels 14.1% to 24.1%).
- Spares: 101 groups, 3.52% of cell area on the final layout, farthest cell
  28.5 um, four scan flops in each (routed design check).
- Scan: 15 chains of 983 or 984 flops on clk_core and one of 80 on clk_reg;
  scan enable: 15,235 scan flops, 14,831 SE pins from scan_en, 404 spare
  flops tied low (``make d0-check-scan-enable``).
- SRAM clock gates: 14 of 14 macros through their own gates, 1,894
  read-data registers through theirs (``make d0-check-sram-gates``). Each
  macro's clock leads its pin registers by 14.7 to 52.4 ps at FF, with its
  input hold met by 17.6 ps or more (``make d0-sram-clock-lead``).

The picture, ``doc/layout_d0.png`` (``make d0-picture``, generated), shows
the layout after the clock tree and global routing.
