Tie bit timing and the shift hold ECO
=====================================

Two runs on the routed A0 layout of commit b26a237 (the build behind
signoff-3): whether the timer sees the comparator paths that the tie bit
masks, and a hold ECO for the one shift-mode endpoint that signoff-3 missed.
Slacks are in ps.

The tie bit
-----------

The candidate list compares ``{key, tie_bit, ~phase}`` against
``{entry_key, 0, ~entry_phase}``. In A0 the tie bit comes from the kept cell
``u_tie_bit.u_cell`` (TIEHIx1), whose net B0 moves to a spare TIELO by metal
alone. The check ``scripts/tie_timing.tcl`` reads a routed database, extracts
its wires and reports the worst setup at SS of the paths that end in the
candidate list registers, once with the net as built and once with
``set_case_analysis 0`` on the cell's H pin. To see that the case analysis
takes effect, it also counts the entry key inputs that a path from a phase
register reaches; the phase enters the keys only through the comparators.

On a copy of the routed A0 database::

    make BUILD=<copy of the A0 build> -o <copy>/route/route.odb check-tie

    check tie_built: PASS worst setup slack 157.4 ps at SS into the candidate list,
        at u_detector.list.entry_phase_inverted[4][3]$_DFFE_PP_/D; 0 of 176 key inputs timed from the phase
    check tie_low: FAIL worst setup slack -405.9 ps at SS into the candidate list,
        at u_detector.list.entry_payload[6][0]$_DFFE_PP_/D, tie net held at 0; 176 of 176 key inputs timed from the phase

The timer carries the tie cell's 1 into the comparators: as built, no path
from a phase register reaches an entry key, so the code-phase compare was
never timed, placed for timing or repaired. With the net at 0 the worst path
runs from ``candidate_phase_inverted[1]`` through 27 cells, a ripple of
OA332 and OA331 stages, and arrives at 1613.2 ps against 1207.4 required.
B0 would miss setup by 406 ps with no cell left to size. Of the eight gates
that the tie bit's inverter drives, four carry no timed path as built and 635
to 1015 endpoints with the net at 0; the other four carry the same endpoints
either way. The arcs that only the tie-high value makes live were not
isolated, so the flow repairs both values.

The fix (commit 5dd1a26): timing-driven placement runs with the net held at
0, which makes the most comparator paths live, and the repairs after the clock
tree and after global routing run twice, first with the net at 0 and then as
built. In a first trial the second pass, blind to the code-phase compare,
removed buffers and rebuilt cones there and took the tie-low slack at the
clock tree stage back to -78.7; it now runs with ``-skip_pin_swap
-skip_buffer_removal -skip_size_down``. The tie cell and its net are
unchanged.

The flow from placement on, rerun on the A0 floorplan (same synthesized
netlist) with the fix; whole-design WNS from the stage logs, list figures from
the tie-low report of each stage and from ``make check-tie``:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS as built, before the fix
     - WNS as built, with the fix
     - worst into the list with the fix, tie net at 0
   * - placement (ideal clocks)
     - -29.1
     - -143.4
     - +76.4
   * - clock tree
     - +11.4
     - +22.7
     - +62.4
   * - global routing
     - +26.1
     - +30.1
     - +48.5
   * - detailed routing (extracted)
     - +32.8
     - +39.2
     - +53.5

With the fix ``make check-tie`` passes: +154.2 as built and +53.5 with the net
at 0. Hold after routing is +12.0 (was +8.0), and the design area 41,074 um2
(was 41,030). Placement now weighs the comparators over the butterfly, whose
``third_middle`` products missed by 143.4 ps after placement; the clock tree
repair closed them. The check failed as it should on a wrong instance name
(``TIE_CELL=u_tie_bit.u_cel``: ``check tie_cell: FAIL no instance``) and on a
300 ps core clock (``CHECK_PERIOD=300``: -522.3 as built, -623.1 tie low).

Open: the layout signed off as signoff-3 still fails ``check-tie`` at -405.9.
Only a new build from placement on, with the current RTL, carries the fix.

The shift hold ECO
------------------

Signoff-3 failed only on ``hold/shift/FF``: -4.1 at the stitching hop from
``u_butterfly.gen_product[2].product.first_middle[3]`` to the SI of
``u_sample_port.forward_east_data[24]``, a bare wire from QN to SI. The
repair after global routing had moved it after the shift hold repair.

``flow/eco_hold.tcl`` is a stage between routing and GDS. On the extracted
routed database it repairs hold at FF to a 10 ps margin in functional mode,
then in shift mode, on endpoints under the margin alone; it would put a buffer
in front of any SI pin that the repair leaves. It then legalizes with every
unchanged cell locked, takes the wires off the nets whose pins changed,
routes them, fills the rows and reports both modes on extracted wires. It
stops on a negative slack or a router violation. Run on a copy of the A0
build::

    make BUILD=<copy of the A0 build> -o <copy>/route/route.odb gds

    eco func before: setup 32.8 ps (SS), hold 8.0 ps (FF)
    eco shift before: setup 7185.5 ps (SS), hold -1.1 ps (FF)
    eco shift after: setup 7185.5 ps (SS), hold 10.3 ps (FF)
    eco func after: setup 32.8 ps (SS), hold 10.8 ps (FF)

The ECO sized 3 cells for the three functional endpoints under the margin,
all register port inputs, and added 22 hold buffers on shift paths; 50 nets were routed again
with no router violation. Without ``-hold_missed_only`` the repair padded
endpoints that met the margin as well and added 1,006 buffers. Two runs of the
stage on separate copies gave the same DEF and netlist. The functional
figures after the ECO come from scenes on the written SPEF; a session of
functional mode alone on the ECO database read hold 10.1, not 10.8.

Sign-off's timing checks alone, before and after (``signoff run
signoff/nannygai_acq.toml -D build=<build> --only slack -j 4``, 9 minutes
each):

.. list-table::
   :header-rows: 1

   * - item
     - before (signoff-3 layout)
     - after the ECO
   * - setup func SS / TT / FF
     - +41.3 / +201.1 / +260.4
     - +41.3 / +201.1 / +260.4
   * - hold func SS / TT / FF
     - +27.6 / +16.8 / +12.1
     - +27.6 / +16.8 / +11.9
   * - setup shift SS / TT / FF
     - +7197.7 / +7443.1 / +7575.5
     - +7197.7 / +7443.1 / +7575.5
   * - hold shift SS / TT / FF
     - +12.7 / +3.8 / -4.1
     - +22.6 / +15.4 / +8.8

After the ECO all 36 timing items pass. The run still ends in FAIL, on one
item: the pending row ``nannygai_acq:slack:hold/shift/FF`` now covers nothing
that fails and must be removed. The rest of sign-off (equivalence, scan
shift, routing, DRC, LVS) was not run on the ECO layout.
