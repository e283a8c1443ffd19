Integration notes
=================

Nannygai-ACQ is delivered as one flat hard block, ``nannygai_acq``, with its
own power mesh on M8 and M9. These notes tell you what the chip top must
provide. The ports, registers and result words are in the interface
specification, and the processing in the specification.

Clocks and resets
-----------------

Drive ``clk_core`` at 1.024 GHz (976.5625 ps), 250 times the sample rate, so
that the sample strobes and the core clock keep a fixed phase. ``clk_reg`` is
asynchronous to it, at 128 MHz or slower. Both clock pins are on the south
edge: ``clk_core`` at the middle and ``clk_reg`` at 80% of the width.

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
bypasses the reset synchronizers, so the reset ports then act directly.

Power
-----

VDD and VSS are the block's supply pins, on M9 straps of 1.6 um every 12.5
um. Feed them from bumps at a 50 um pitch in each direction: the block was
checked with VDD bumps at 25 um plus multiples of 50 um and VSS bumps at
multiples of 50 um, in both directions, each a 16 um pad. The grid is planned
for a static drop under 3% of 0.7 V on each rail at the typical corner, with
3 mW for each fakeram7 macro and 2 mW for each fakeram_256x128; the IR-drop
budget of the chip above the block adds to this.

Memories
--------

The block contains 14 single-port SRAM macros: three fakeram7_2048x39
(capture pair, twiddle table), eight fakeram_256x128 (work banks) and three
fakeram7_256x256 (replica spectrum pair, code store). They have a typical
Liberty view only, so timing on them is an estimate that carries a 10%
derate.

Revisions
---------

A0 and B0 have the same outline, pins, base layers and timing figures; B0
differs only in metal and vias (``make b0-gds``, ``make b0-compare``). Both
return the same ID. Firmware can tell them apart by STATUS[3]: write TRIGGER
while CAPTURE_BUSY is high, and B0 then reads OVERRUN as 1, while A0 always
reads 0. Of candidates with equal keys, A0 lists the later arrival first, B0
the lower code phase first (interface specification).
