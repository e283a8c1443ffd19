Negacyclic h = -1 and window maxima (build-3)
=============================================

The third design review (findings 27 to 32 in the design review record)
showed two functional faults that no earlier run could see, because the model
was written from the same plan as the RTL. This record gives the runs that
showed them, the change, and the first layout of the changed RTL.

Cause
-----

A capture that starts at code phase 8,192 with secondary chips +1, -1, +1
folds to zero under h = +1 and to a code that changes sign at phase 8,192
under h = -1, so the cyclic correlation cancels at the true phase. The
previous model, run on the case of ``test_alternating_chips_keep_the_peak``,
put a noise phase (8889) at rank 0, not detected. Its synthetic signal had
changed the secondary chip at the middle of the capture, whatever the code
phase, which no broadcast signal does; it now changes only where a code
period starts.

Two copies of one code at delays 100 and 4196 peak in lanes 0 and 1 in the
same cycle. The previous model listed 100 and its two BOC side peaks 98 and
102, and never listed 4196.

Fix
---

For h = -1 the capture is wiped two bins lower and the replica is twisted by
``n/32768`` turn, so the correlation is negacyclic. Every bin runs with
h = +1, then the twisted replica is built and every bin runs with h = -1.
A candidate is the strongest power of its nine-power window, held per lane
until the insertion loop takes it, oldest first. The resolver's move step and
the stored powers at ``n+-4`` became unreachable and were removed.

Generating the cases then showed finding 32: the twisted replica was stored
with a larger shift than the plain one (largest component 4 against 7), so
the h = -1 powers stood 5 dB lower, the noise floor came from h = -1, and the
noise case detected eight candidates. A bin's block exponent now starts from
its replica's exponent. In the noise case the two hypotheses' mean powers then
agree within 0.8 dB over four codes.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - chips +1 -1 +1 from phase 8192, rank 0
     - phase 8889, not detected
     - phase 8192, bin 0, h = -1, detected, 0.61 dB below chips +1 +1 +1
   * - lanes case, delays 100 and 4196
     - 4196 never listed
     - ranks 0 and 1
   * - noise case, detections
     - 8 (before finding 32's fix)
     - 0
   * - model tests (``python3 model/run_tests.py``)
     - 28 passed
     - 30 passed
   * - bench runs on the RTL, local Verilator build with the sign-off's flags
     - 11 passed
     - 11 passed, then 12 with the new cases and the code-write check
   * - cycles per bin and hypothesis (bench, workload)
     - 59,792
     - 59,796

Layout of the changed RTL
-------------------------

``make gds`` at commit f2b33c7 with the two-value tie repair and the hold ECO
stage of ``tie_bit_timing.rst`` (build-3). Flow figures, ps:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - hold
     - note
   * - synthesis
     - -238.9 (estimate)
     -
     - 53,422 cells, 14,076 registers
   * - placement
     - -8.1
     -
     - the twiddle cube; the list with the tie net at 0 +62.8
   * - clock tree
     - +1.1
     - +7.7
     -
   * - global routing
     - +24.4
     - +13.7
     - overflow 2 tracks on 2 gcell edges
   * - detailed routing
     - +26.9
     - +12.8
     - 0 router violations, 41,127 um2, 56%
   * - hold ECO
     - +26.9
     - +12.8 (func), +10.4 (shift, from +4.8)
     -

The own checks on the ECO database pass: floorplan and scan targets, and the
tie check (+159.3 ps as built, +111.9 ps with the tie net at 0, 176 of 176 key
inputs timed from the phase in the second case).

Sign-off
--------

The whole sign-off run of build-3 (signoff-4, excerpt in ``signoff_a0.txt``)
ends SIGNOFF PASS with 28 checks passed. Against signoff-3 on the previous
RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, SS
     - +41.3 ps
     - +45.6 ps
   * - hold slack, worst mode and corner
     - -4.1 ps (shift, FF)
     - +9.1 ps (shift, FF)
   * - static IR drop
     - 2.23%
     - 2.87%
   * - power
     - 109.8 mW
     - 109.7 mW
   * - synthesized cells, placed cells
     - 54,636, 70,706
     - 53,408, 70,815
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - cycles per bin and hypothesis
     - 59,792
     - 59,796

The IR drop rose by 0.64 points with the same grid and bumps; the limit is 3%,
so 0.13 points are left. The sign-off report does not name the hot spot, and
no run here looked for it.
