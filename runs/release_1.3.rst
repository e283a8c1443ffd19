Release 1.3 of E0
=================

Release 1.3 adds E0, C0 in a die of 63,908.5 um2, to the hard blocks of
release 1.2, and leaves A0, B0, C0 and D0 as released before. It was made by
``make e0-release SIGNOFF_FLAGS=--release`` from a clean clone of commit
c2513bf, in a build folder of its own, in 49 minutes (15:45 to 16:34 on
2026-12-21). make ended with the exit status of E0's release run.

What the one command did, in order:

1. E0 built from C0's RTL to GDS: C0's sources and synthesis, then E0's
   floorplan, placement, clock tree, global and detailed routing, hold ECO
   and GDS, with the same figures as e0-layout-2 at every stage (placed
   -13.7 ps, routed +35.2 ps, hold +10.9 and +10.5 ps).
2. ``DIGEST_INPUTS="a0 b0 c0 d0" make check-digest-inputs``: every input of
   A0, B0, C0 and D0 against their digests: PASS for all four (131, 137, 153
   and 176 inputs equal). A0, B0, C0 and D0 were not rebuilt in release 1.3:
   their inputs equal those of the builds that releases 1.1 and 1.2 judged,
   so their geometry and release runs stand as recorded there.
3. ``digest.py check e0`` of the rebuilt GDS and DEF against
   ``release/e0.digest``: PASS, 169 inputs, the placed cells and 42 layers
   equal.
4. The unit benches (``make units``, six benches): all pass.
5. E0's own checks: floorplan and scan targets on the placed and the routed
   design, region densities, scan enable, SRAM clock gates (14 of 14),
   control-register slack (195.0 ps against 100), scan shift through all 16
   chains (0 mismatches), four-state reset check (none unknown), views and
   their check (within 1.14 ps of flat timing), C0's clock-gate bench: all
   pass.
6. E0's release run, release-e0-1 (``signoff run
   signoff/nannygai_acq_e0.toml --release``).

.. list-table::
   :header-rows: 1

   * - revision
     - release run
     - verdict
   * - E0
     - release-e0-1
     - SIGNOFF FAIL on the mutants check alone; 28 checks passed, lock,
       record and goals among them
   * - A0, B0, C0, D0
     - not run in 1.3 (inputs checked equal to their digests)
     - as in releases 1.1 and 1.2: release-a0-3 and release-b0-2 SIGNOFF
       PASS, release-c0-1 and release-d0-1 SIGNOFF FAIL on mutants alone

E0's release run fails on one check, mutants, and on nothing else: 25 of 30
mutants caught against a bar of 26, with the row of ``signoff/pending``
that starts with ``tool:``, which a release run cannot pass. E0's draw and
its six survivors are C0's; the sign-off command's proofs stop at a 20 s CPU
limit that its patience does not change and leave them undecided, and none
changes a value at any port (doc/verification.rst, Mutants of E0). The own
clock-gate bench, which ran in the same command and passed, fails on each
of the three gate survivors and stands in for them. E0 is therefore not
SIGNOFF PASS, and release 1.3 hands E0 over with that one check open, as
releases 1.1 and 1.2 did C0 and D0.

The record check passed: every figure of the run equals E0's rows of
``runs/signoff.csv`` from e0-signoff-1 (setup +48.0 ps, hold +7.0 ps,
59,796 cycles per bin, 74.5 mW, 53,615 synthesized cells, die 63,908.5
um2). The goals check passed on all four goals: bench_cycles_per_bin
59,796 (at most 64,000), die_area_um2 63,908 (at most 64,000), power_mw
74.5 (at most 85) and workload_energy_nj 26,242 (at most 29,900).

Two earlier attempts from clean clones stopped before the release run, at
the digest checks of step 2 and 3 (``runs/digests.rst``, E0's digest): the
first on a bytecode cache that E0's floorplan script left in ``flow/``, the
second on bytecode cache entries in E0's own digest. Both were fixed at
their cause before c2513bf.

The hand-off views of the release build are in ``release/e0_views/`` (LEF
and the three timing models). Excerpt of the run: ``runs/release_1.3_e0.txt``.
