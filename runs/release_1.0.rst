Release 1.0 of A0 and B0
========================

Release 1.0 hands A0 and B0 to chip integration as hard blocks. Its figures
come from one ``make signoff SIGNOFF_FLAGS=--record`` run from a clean clone
of commit 3532aa9, in a build folder of its own. That run rebuilt both
revisions from the RTL to GDS, the B0 ECO included, built the views of both,
ran every own script and the whole sign-off run of each configuration:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run
     - verdict
   * - A0
     - signoff-6 (``signoff/nannygai_acq.toml``)
     - SIGNOFF PASS, 28 checks
   * - B0
     - signoff-b0-3 (``signoff/nannygai_acq_b0.toml``)
     - SIGNOFF PASS, 29 checks, frozen among them

The run wrote ``runs/signoff.csv``, against which later runs' record check
compares. Commits after 3532aa9 change records and documents, and keep
``make``'s default goal when the unit bench include is read.

Views
-----

``make views`` and ``make b0-views`` wrote these into the build folder, from
each revision's routed database (sizes of A0's; B0's differ by a few
hundred bytes):

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - nannygai_acq.gds (in final/)
     - 100 MB
   * - nannygai_acq.lef
     - 64 kB
   * - nannygai_acq_ss.lib, _tt.lib, _ff.lib
     - 0.9 MB each
   * - nannygai_acq.v, nannygai_acq_pg.v
     - 16 MB, 22 MB
   * - nannygai_acq.spef
     - 95 MB
   * - nannygai_acq_func.sdc, nannygai_acq_shift.sdc
     - 1.2 MB, 0.16 MB

The view check passed on both: the models' port timing lies within 1.45 ps
(SS), 0.76 ps (TT) and 0.65 ps (FF) of flat timing of the routed block, and
the 359 LEF pins equal the DEF's. None of the views is committed.

Release bars
------------

``signoff run --release`` on A0 (release-a0-1), on the build of that
``make signoff`` and with the ``runs/signoff.csv`` that it wrote, gives
SIGNOFF PASS with 29 checks: the 28 of signoff-6 and the record check, whose
16 figures lie within 2% of the file (excerpt in ``runs/release_a0.txt``).
Nothing was open: ``signoff/pending`` is empty.

The release run of B0 was not made: one whole sign-off run takes about 50
minutes here, and only one runs at a time, so it did not fit after A0's. B0
is signed off by signoff-b0-3, but its release bars have not been run, and
this keeps the B0 release from being signed off. Run
``signoff run signoff/nannygai_acq_b0.toml -D build=BUILD --release`` on the
same build to close it.

Open at the release
-------------------

- Copies of one peak in neighboring bins and the other hypothesis still fill
  the candidate list until the resolver merges them (design review finding
  18, kept as the plan defines it).
- The worst IR drop depends in part on which clock buffer sits at a row end
  beside a macro (2.10% on VDD on the previous placement in the IR trial,
  0.90% on this one).
- The clock's mean insertion delay is 330 ps at SS against the planned 300 ps.
- Timing through the SRAMs and their power are estimates, since their
  Liberty views are typical only.
