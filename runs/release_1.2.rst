Release 1.2 of D0
=================

Release 1.2 adds D0, the 1.2288 GHz speed grade of C0, to the hard blocks of
release 1.1, and leaves A0, B0 and C0 as released in 1.1. It was made by
``make d0-release SIGNOFF_FLAGS=--release`` from a clean clone of commit
b7ee743, in a build folder of its own (build "r12"), in 53 minutes (12:15 to
13:08 on 2026-12-21). make ended with the exit status of D0's release run.

What the one command did, in order:

1. ``make check-digest-inputs``: every input of A0, B0 and C0 against
   ``release/a0.digest``, ``release/b0.digest`` and ``release/c0.digest``:
   PASS for all three (131, 137 and 153 inputs equal). A0, B0 and C0 were
   not rebuilt in release 1.2: their inputs equal those of the release 1.1
   build that rebuilt them (``runs/release_1.1.rst``), so their geometry and
   release runs stand as recorded there. A0's synthesis alone was run,
   because D0's floorplan computes its outline from A0's netlist.
2. D0 built from its RTL to GDS (synthesis, floorplan, placement, clock
   tree, global and detailed routing, hold ECO, GDS): the same figures as
   d0-layout-2 at every stage (placed -29.3 ps, routed +16.5 ps, hold +14.5
   and +10.1 ps).
3. ``digest.py check d0`` of the rebuilt GDS and DEF against
   ``release/d0.digest``: PASS, 176 inputs, the placed cells and 42 layers
   equal.
4. The unit benches (``make units``: detector, FFT, front end, D0's FFT
   files, D0's candidate list beside C0's, D0's result stream): all pass.
5. D0's own checks: floorplan and scan targets on the placed and the routed
   design, datapath band density (23.1%), scan enable, SRAM clock gates (14
   of 14), control-register slack (166.1 ps against 100), scan shift through
   all 16 chains (0 mismatches), four-state reset check (none unknown),
   views and their check (within 0.74 ps of flat timing), C0's clock-gate
   bench (68,000 checks): all pass.
6. D0's release run, release-d0-1 (``signoff run
   signoff/nannygai_acq_d0.toml --release``).

.. list-table::
   :header-rows: 1

   * - revision
     - release run
     - verdict
   * - D0
     - release-d0-1
     - SIGNOFF FAIL on the mutants check alone; 28 checks passed, lock,
       record and goals among them
   * - A0, B0, C0
     - not run in 1.2 (inputs checked equal to 1.1's)
     - as in release 1.1: release-a0-3 and release-b0-2 SIGNOFF PASS,
       release-c0-1 SIGNOFF FAIL on mutants alone

D0's release run fails on one check, mutants, and on nothing else: 25 of 30
mutants caught against a bar of 26, the row of ``signoff/pending`` that
starts with ``tool:``, which a release run cannot pass. The survivors are
C0's, in files that D0 does not change; the sign-off command's proofs stop at
a 20 s CPU limit that its patience does not change and leave them
undecided, and none changes a value at any port (doc/verification.rst,
Mutants of D0). The own clock-gate bench, which ran in the same command and
passed, fails on each of the three gate survivors and stands in for them.
D0 is therefore not SIGNOFF PASS, and release 1.2 hands D0 over with that
one check open, as release 1.1 did C0.

The record check passed: every figure of the run equals D0's rows of
``runs/signoff.csv`` from d0-signoff-1 (setup +24.5 ps, hold +7.4 ps,
59,824 cycles per bin, 85.0 mW, 60,490 synthesized cells, die 76,422.5
um2). The goals check passed on all three goals: bench_cycles_per_bin
59,824 (at most 64,000), die_area_um2 76,423 (at most 76,500) and
workload_energy_nj 25,116 (at most 29,900).

Excerpt of the run: ``runs/release_1.2_d0.txt``.
