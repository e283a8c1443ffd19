Full sign-off of the first routed A0
====================================

The sign-off command ran every check (``signoff run signoff/nannygai_acq.toml
-j 8``) on the layout built by ``make gds`` from commit 5cf22af. It took 55
minutes. Verdict: 26 checks passed, and rtl, ir and record failed.

Figures of the run::

    setup_slack_ns=0.079484 (func, SS)   hold_slack_ns=0.003472 (shift, FF)
    hold_slack_func_FF_ns=0.012943       clock_latency_ns=0.297  clock_skew_ns=0.084
    port_skew_ns=0.0315                  clock_slew_ps=31.9
    power_mw=109.08                      ir_drop_pct=4.553 (VSS)
    placed_cells=70275  cell_area_um2=10869  core_area_um2=73898  utilisation_pct=55.5
    wire_length_um=696242  router_violations=0  bench_cycles_per_bin=59792

The failures and what followed:

* rtl: ``81 of 13991 registers' next states differ from the RTL:
  u_detector.at_least[0][1] ...`` and ``1 registers of the RTL have no
  partner: u_detector.at_least[1][1]``. The detector declared the lane order as
  a 4 by 4 array of flops but wrote only the six pairs i < j, so ten elements
  were registers that nothing ever wrote. The order is now a six-bit vector of
  the pairs (commit b26a237); the detector's unit benches pass unchanged.
* ir: ``drop/VSS: 4.5534 % (at most 3), 31.9 mV at clkbuf_4_7__f__015901_
  (145.368, 19.98)``. VDD passed. The VSS bumps had been placed half a pitch
  from the VDD bumps in both directions, so no VSS bump lay within 50 um of
  the south edge, where the bank registers and their clock buffers sit. The
  bumps now form the 50 um checkerboard that reaches the block's edges.
* record: runs/signoff.csv had no row yet; a run with ``--record`` writes it.

DRC passed on 160 of 800 windows of the kit's deck, LVS by tracing the GDS's
metal and vias to the cells' pins (the kit has no LVS deck), and the gate-level
simulation of all eleven runs passed on both netlists from three random starts
and from all ones.

Second full run, at the RTL freeze
----------------------------------

After the detector fix and the bump map change, the layout of commit b26a237
was signed off again, with ``--record``. Verdict: 27 checks passed and slack
failed::

    FAIL  slack  35 of 36 items passed
      fail hold/shift/FF: -0.004094 ns (at least 0),
      u_butterfly.gen_product[2].product.first_middle[3]$_DFF_P_/QN to
      u_sample_port.forward_east_data[24]$_DFF_P_/SI; 1 of 29987 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - first run (5cf22af)
     - second run (b26a237)
   * - setup slack, SS
     - +79.5 ps
     - +41.3 ps
   * - worst hold slack
     - +3.5 ps (shift, FF)
     - -4.1 ps (shift, FF)
   * - IR drop
     - 4.55% (VSS)
     - 2.23%
   * - rtl check
     - 81 registers differ
     - pass
   * - placed cells
     - 70,275
     - 70,706
   * - power
     - 109.1 mW
     - 109.8 mW

The rtl check now passes. The IR drop passes with the checkerboard bumps and
this layout's clock tree; a run of the power and IR checks alone with the
checkerboard bumps on the previous layout still read 4.22% on VSS at the same
clock buffer, so the margin there rests on where the tree puts its buffers.
The hold miss is a scan stitching hop whose hold was repaired after the tree
on placement wires and moved by the repair after global routing; it is open
for a shift-mode hold ECO on the routed database.
