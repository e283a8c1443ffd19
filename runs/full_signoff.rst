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
