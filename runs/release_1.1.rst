Release 1.1 of A0, B0 and C0
============================

Release 1.1 adds C0 to the hard blocks of release 1.0 and leaves A0 and B0
as released. All three revisions come from one build: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 1eb6b87, in a build
folder of its own (build "r11"). That one command checked the release
digests of A0, B0 and C0, rebuilt the three revisions from the RTL to GDS
(B0's ECO and C0's own stages included), built and checked the views of
each, ran every own script of the three (unit benches, floorplan and scan
targets, tie and scan-enable checks, scan shift, four-state reset check,
B0's layer comparison, C0's SRAM gate check, clock-gate bench, view checks
and drop-in comparison), and ran the release run of each configuration on
that build. It took 236 minutes (05:43 to 09:39 on 2026-12-21); make ended with the
exit status of C0's release run.

.. list-table::
   :header-rows: 1

   * - revision
     - release run
     - verdict
   * - A0
     - release-a0-3 (``signoff/nannygai_acq.toml --release``)
     - SIGNOFF PASS, 29 checks, record among them
   * - B0
     - release-b0-2 (``signoff/nannygai_acq_b0.toml --release``)
     - SIGNOFF PASS, 30 checks, frozen and record among them
   * - C0
     - release-c0-1 (``signoff/nannygai_acq_c0.toml --release``)
     - SIGNOFF FAIL on the mutants check alone; 28 checks passed, record
       and goals among them

C0's release run fails on one check, mutants, and on nothing else: 25 of 30
mutants caught against a bar of 26, the row of ``signoff/pending`` that
starts with ``tool:``, which a release run cannot pass. The sign-off
command's proofs stop at a 20 s CPU limit that its patience does not change,
and leave undecided survivors that change no output (doc/verification.rst,
Mutants of C0); the own clock-gate bench, which ran in the same command and
passed (68,000 checks), fails on each of the three gate survivors and stands
in for them. Every other check passed, the record check among them (16
items; C0's figures equal ``runs/signoff.csv``), and the goals check with
power 73.9 mW (goal 85) and energy 26,021 nJ (goal 29,900). Beside it, C0's
ordinary whole run c0-signoff-5 on the same layout gives SIGNOFF OPEN with
26 checks passed and only that row open (``runs/signoff_c0.txt``). C0 is
therefore handed over in release 1.1 without SIGNOFF PASS. Excerpt:
``runs/release_1.1_c0.txt``.

Digests
-------

``make check-digests``, the first step of the command, passed for all
three: A0 131 inputs, B0 137, C0 153, and for each the placed cells and all
42 GDS layers equal to ``release/a0.digest``, ``release/b0.digest`` and
``release/c0.digest``. A0 and B0 were therefore rebuilt exactly as released
in 1.0, and C0 exactly as the clean build of 89777e6 from which its digest
was written (``runs/digests.rst``).

A0 and B0
---------

Both release runs' record checks compare with ``runs/signoff.csv`` and
passed (16 items each); every figure equals release 1.0's: setup slack
+86.9 ps (A0) and +86.3 ps (B0), hold slack +7.9 ps, power 110.3 mW, wire
length 722,063 um (A0) and 722,435 um (B0). Excerpts: ``runs/release_1.1_a0.txt``
and ``runs/release_1.1_b0.txt`` (release 1.0's are ``runs/release_a0.txt`` and
``runs/release_b0.txt``; the checks and figures are the same, in another
order).

C0's views
----------

``make c0-views`` wrote the abstract, both netlists, the SPEF, both modes'
SDC and a timing model at each of SS, TT and FF, each model in a session of
its own; ``make c0-check-views`` passed: the models' port timing lies within
1.14 ps (SS), 0.75 ps (TT) and 0.63 ps (FF) of flat timing of the routed
block, and the 359 LEF pins equal the DEF's. The drop-in comparison
(``make c0-compare-views``) passed: outline and all 359 pins equal to A0's,
mean clock insertion +5.4, +1.9 and -0.3 ps against A0's at SS, TT and FF;
its table of port groups is committed as ``runs/c0_port_groups.txt``
(generated). ``make c0-compare-arcs``, not part of the command, stays a
listed miss (``runs/c0_drop_in.rst``). None of the views is committed.
