C0: the SRAM clock gates in the tree
====================================

C0 gives each SRAM two clock gates (``doc/power.rst``): one for the macro
alone and one for its read-data register. The macros' inputs need 50 ps of
hold at every corner, so each macro should still be clocked ahead of the
registers that drive its pins, as in A0, where each macro has a buffer of its
own copied from its pin registers' leaf parent. The gate's own delay (an ICG
adds about 85 ps at FF) works against that.

Three layouts of C0 were built from the same netlist (``make c0-gds`` in
build "c0b", commits up to d0c210a; the flow's figures, setup at SS and hold
at FF after the hold ECO). The lead of each macro over its pin registers and
the worst hold slack at its input pins come from ``scripts/sram_clock_lead.tcl``
on the routed database at FF, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - layout
     - macro gate's clock input
     - setup
     - hold func / shift
     - hold buffers
     - lead at FF
     - hold at macro pins
   * - A0 (release build)
     - (a buffer copied from the leaf's parent)
     - +75.3
     - +10.1 / +10.1
     - 4,826
     - -31.3 to +10.4
     - +33.8 to +148.0
   * - c0-layout-1
     - two levels above the pin registers' leaf, as A0's buffer
     - +29.6
     - +11.7 / +10.2
     - 2,239
     - -54.9 to +7.5
     - +16.3 to +47.0
   * - c0-layout-2
     - raised one buffer a round until the macro leads at SS on placement
       estimates (4 rounds)
     - +66.2
     - +11.0 / +10.1
     - 1,604
     - -17.7 to +52.1
     - +15.9 to +88.8
   * - c0-layout-3
     - the same with a margin of 25 ps
     - +50.1
     - +13.2 / +10.3
     - 1,786
     - +2.3 to +53.2
     - +15.7 to +84.8

On c0-layout-1 the eight bank gates hung on one level-4 net, and the gates'
own delay clocked banks 0 to 3 up to 55 ps after their earliest pin
register; the hold repair then met the macro pins with buffers. Raising the
gates (``c0/flow/cts.tcl``) moved banks 0 to 3 and one spectrum memory to the
FFT group's root net; with the 25 ps margin every macro leads its pin
registers on the routed layout, by 2.3 ps (spectrum 1) to 53.2 ps (bank 7).
The setup cost at the macro pins is small: their worst setup slack is +537 ps.

``make c0-check-sram-gates`` (``scripts/check_sram_gates.tcl``) passes on
c0-layout-3: 14 of 14 SRAM clock pins are reached through their own macro
gate and nothing else, each gate's input reaches the wrapper's clock through
buffers alone (behind the FFT group's gate for the banks, the spectrum
memories and the twiddle table), the 1,894 read-data registers are clocked
through their data gates, and every test enable follows scan_en. With
``CHECK_FAULT=1`` it moves bank 0's clock pin ahead of its gate, and fails:
"clock pin driven by clkbuf_4_0_0__016002_ (BUFx12f_ASAP7_75t_L), not by
bank[0].u_memory's macro clock gate", "FAIL, 13 of 14".

The gates were hung on whole nets of the register tree, so a raised gate
added its input and its wire to a net that other branches share. On
c0-layout-4 (commit da2e76b, the same scheme as layout 3) that made the FFT
group's registers about 40 ps later than A0's and the mean insertion 354 ps
at SS against A0's 330.

c0-layout-6 (build "c0e", commit 6d894dc) hangs each gate through a BUFx4 of
its own, placed beside the tree buffer whose input it shares, as A0's macro
buffer is, and raises that buffer instead of the gate, up to six rounds; the
gates of the FFT group and the detector are ICGx4 (``runs/c0_drop_in.rst``
has the trials). c0-layout-7 (build "c0h", commit 2449a6f) adds a buffer
between the clock port and the tree's root, which moves every arrival alike.
On the routed layouts, at FF with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (flow, SS)
     - hold func / shift (flow, FF)
     - cells named hold* in the final netlist
     - lead at FF
     - hold at macro pins
   * - A0 (release build)
     - +75.3
     - +10.1 / +10.1
     - 5,843
     - -31.3 to +10.4
     - +33.8 to +148.0
   * - c0-layout-4
     - +29.8
     - +16.6 / +10.8
     - 5,094
     - +11.6 to +72.0
     - +19.6 to +99.4
   * - c0-layout-6
     - +45.3
     - +11.5 / +10.2
     - 2,222
     - +16.1 to +40.8
     - +13.8 to +77.8
   * - c0-layout-7
     - +47.4
     - +11.0 / +10.4
     - 2,233
     - +11.1 to +40.1
     - +13.4 to +75.2

(The hold-cell counts of this table count every cell whose name starts with
"hold" in the final netlist, which the table above does not.) Every macro
leads its pin registers, the spread of the leads is half layout 4's, and the
hold repair placed less than half as many cells.
