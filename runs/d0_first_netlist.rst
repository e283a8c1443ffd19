D0 baseline: C0's RTL at 813.802 ps
=====================================

D0's first run synthesizes C0's RTL, unchanged, under D0's functional
constraints (clk_core at 813.802 ps, 30 ps setup uncertainty, 5% OCV, C0's
port budgets in ns) and lays it out with D0's stages on A0's outline and pins:
scan flops swapped in at the floorplan, C0's clock gates, spare groups and
chains after global placement. This is run d0-base (commit e6bfcb0, make
d0-global-route and then make d0-gds with D0_RTL_DIR set to an empty folder, so
that no D0 file replaced C0's).

Synthesis gave 57,736 cells (C0: 53,629 at 976.6 ps) and 38,135 um2. Its
own estimate, with 80 ps of extra reserve for wires, reads -324.8 ps; the
placed design reads far better, as it did for C0.

Placed timing
-------------

Placement times setup at SS with ideal clocks, so the figures below have no
skew and no repair beyond electrical rules. Worst slack -71.0 ps, TNS -266.1
ps, 12 failing endpoints (make d0-endpoints, scripts/slack_by_unit.py).

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
   * - u_spectrum_multiplier
     - 7
     - -71.0
   * - u_butterfly
     - 2
     - -22.4
   * - u_bank_crossbar
     - 2
     - -7.8
   * - u_wipe_fold
     - 1
     - -2.6

.. list-table:: Endpoints under +40 ps by start and end register group
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - start -> end
   * - -71.0
     - 8
     - u_spectrum_multiplier.im_re -> u_spectrum_multiplier.result_points
   * - -22.4
     - 13
     - u_butterfly.gen_product.product.product_re -> u_butterfly.half_re
   * - -7.8
     - 11
     - u_fft_control.pass_order -> u_bank_crossbar.bank_write_data
   * - -2.6
     - 5
     - u_wipe_fold.carrier_bin -> u_wipe_fold.lane_phase
   * - +1.5
     - 3
     - u_detector.input_data -> u_detector.square_i
   * - +4.5, +8.6
     - 2
     - butterfly partial products -> product.sum_re_high
   * - +11.3
     - 2
     - u_sample_port.forward_east_data -> fwd_data (port)
   * - +20.7 and up
     - 35
     - u_twiddle squares and cubes

Paths that the plan named, at placement:

.. list-table::
   :header-rows: 1

   * - path
     - worst (ps)
     - plan's estimate at 813.8 ps
   * - into the candidate list (u_detector.list)
     - +60.5
     - about -66
   * - from result_ready (u_peak_resolver.state)
     - +55.0
     - -80 to -95
   * - into the control registers
     - +178.9
     - at least +100 required

The plan's estimates scaled C0's sign-off paths, which repair had left just
inside 976.6 ps; synthesized and repaired against 813.8 ps, the loop and the
result_ready path keep positive slack at placement. They still carry less
margin than any other logic of their kind, since they take the chip's port
budget or cannot be pipelined, and the plan's fixes for them (a skid buffer on
result_ready, a look-ahead compare in the insertion loop) are made as
planned.

After the tree and repair
-------------------------

The same run continued through D0's stages gives setup +14.9 ps after the tree
and its repair, +13.6 ps at global route and +21.3 ps after detailed routing,
with hold +10.9 ps (func) and +15.0 ps (shift). SLVT is 5.5% of the cells at
global route (3,809 of 69,663; make d0-vt-share), costing 23 uW of leakage at
TT over the same cells in LVT.

Order of RTL changes
--------------------

Placed timing misses the freeze bar of 5% of the period (-40.7 ps) by 30 ps,
on the spectrum multiplier's last stage alone. The changes, in order:

1. Spectrum multiplier: the sum that forms result_points from the partial
   products (im_re and the other three) gets a register stage.
2. Butterfly: the rounding into half_re from product_re.
3. Crossbar write data from pass_order, and wipe_fold's lane phase, if still
   short after the first two.
4. Result stream skid buffer (finding D2) and the insertion loop's look-ahead
   compare (finding D3), as planned, though neither fails here.

The twiddle unit's squares and cubes, which the plan ranked first, have +20.7
ps or more at placement and get no stage unless a later placed run calls for
one.
