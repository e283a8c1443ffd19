Revision B0: metal-only ECO of build-3
=======================================

B0 changes two functions of A0 through metal only: the candidates' tie bit
moves to a spare tie-low net (B0 keeps a listed entry against a new one of
equal key unless the new one has the lower code phase), and a sticky OVERRUN
flag enters STATUS[3]. The B0 RTL and bench are the A0 files with
``eco/b0.patch``; the layout is ``flow/eco_b0.tcl`` on the signed-off A0
database of build-3 (``runs/search_and_detector.rst``). B0's current ECO
also clears the candidate ring at a satellite's start and sets the flag from
the trigger register (``list_overrun.rst``); this record covers the first two
changes as first built.

What the ECO did
----------------

``make b0-gds`` on build-3. The script took the tie-low net of spare group
43, 4.7 um from the inverter that reads the tie bit, and 17 spare gates and
one spare scan flop of groups 89 (inside the control registers), 31 and 30,
all within 13.5 um of the trigger register. It reused the register map's
decode of address bits 7 to 4 and 3 to 2. 37 nets were routed again with no
router violation; no cell was added, moved or resized, and fill stayed in
place. Flow figures after the ECO: setup +26.9 ps at SS and hold +12.8 ps at
FF in functional mode, shift hold +10.4 ps, as before the ECO. The new flop's
own paths: setup +347.1 ps, hold +46.5 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layer comparison with A0 (``make b0-compare``)
     - PASS: 232,601 placed instances at the same places, every cell drawn
       alike, every layer below M1 identical; M1 to M7 and V1 to V6 differ
       (M2 242 shapes, M4 84 shapes, M7 4 shapes among them)
   * - tie check on the B0 database, tie net 0 as built
     - PASS, +111.9 ps at SS, equal to A0's figure with the net held at 0
   * - scan shift through all 16 chains, chain 11 one flop longer
     - PASS, 4,096 shifts, 0 mismatches
   * - four-state reset check
     - PASS, 0 unknown control outputs in 2,008 cycles
   * - B0 bench on the patched RTL (12 runs at revision b0)
     - PASS, against the B0 expected words of every case

Sign-off
--------

The first whole run of ``signoff/nannygai_acq_b0.toml`` failed one check:

::

    FAIL  frozen       6 of 7 items passed, 436 s
            fail clock_tree: 1 changes: spare_89_sdfhx1_0 (was on spare_89_tielo.L, is on clkbuf_leaf_110_clk_core.Y)

This is the one change the respin requires: the overrun flop joins an
existing clock leaf through metal. The configuration now lists that flop
under ``except`` with its reason, and the run was repeated.

The second whole run (signoff-b0-2, excerpt in ``signoff_b0.txt``) judges the
same layout with the exception in place and ends SIGNOFF PASS with 29 checks,
frozen among them: 0 cells added, removed, resized or moved, and 38 nets
routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (signoff-4)
     - B0
   * - setup slack, SS
     - +45.6 ps
     - +45.6 ps
   * - hold slack, worst (shift, FF)
     - +9.1 ps
     - +9.1 ps
   * - functional hold, FF
     - +13.9 ps
     - +13.9 ps
   * - static IR drop
     - 2.87%
     - 2.87%
   * - power
     - 109.69 mW
     - 109.69 mW
   * - synthesized cells (of the revision's own RTL)
     - 53,408
     - 53,520
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20

One mutant of the B0 draw survives in logic that A0 shares: the increment of
a pending maximum's age in the detector (``pending_age + 1`` with its constant
bit inverted, so ages stay 0 and pending maxima leave in lane order). The
order only shows in the list where keys are equal and a newer maximum of a
lower lane meets an older one of a higher lane; no top-level case builds
that. The detector unit bench's ``pending_order`` case checks the order, and
the model's cycle reference checks it for random lanes.

On the fourth grid
------------------

The clock tree and grid changes of commit 8c524d5 changed the A0 layout, so
``make signoff`` from a clean clone of commit 3532aa9 redid the ECO on the new
A0 database (signoff-b0-3). The script took the tie-low net of spare group 43,
5.7 um from the anchor, and 17 spare gates and the spare scan flop
``spare_89_sdfhx1_2`` of groups 89, 31 and 30 for the overrun flag; the flop's
name is the one listed exception of the frozen clock tree in
``signoff/nannygai_acq_b0.toml``. 37 nets were routed with no router
violation, and sign-off counted 39 nets rerouted and no cell added, removed,
resized or moved.

.. list-table::
   :header-rows: 1

   * - figure (signoff-6 and signoff-b0-3)
     - A0
     - B0
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack, SS
     - +86.9 ps
     - +86.3 ps
   * - hold slack, worst (shift, FF)
     - +7.9 ps
     - +7.9 ps
   * - functional hold, FF
     - +10.2 ps
     - +10.2 ps
   * - static IR drop
     - 1.20%
     - 1.20%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - layer comparison
     -
     - every layer below M1 identical; M1 to M7 and V1 to V6 differ
   * - tie check, tie net at 0
     - +96.8 ps (held at 0)
     - +96.8 ps (as built)

The B0 read path of STATUS[3] through the spare gates is now its second worst
setup path (+87.3 ps, ``runs/worst_paths_b0.txt``). The survivor of the B0
draw in the pending-age increment is shown in the verification record to
change no output.
