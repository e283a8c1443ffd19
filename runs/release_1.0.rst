Release 1.0 of A0 and B0
========================

Release 1.0 hands A0 and B0 to chip integration as hard blocks. Both
revisions are released from one build: ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit c272d6f, in a build
folder of its own (build "rel" of ``runs/digests.rst``). That one command
checked the release digests, rebuilt both revisions from the RTL to GDS, the
B0 ECO included, built and checked the views of both, ran every own script,
and ran the release run of each configuration on that build:

.. list-table::
   :header-rows: 1

   * - revision
     - release run
     - verdict
   * - A0
     - release-a0-2 (``signoff/nannygai_acq.toml --release``)
     - SIGNOFF PASS, 29 checks, record among them
   * - B0
     - release-b0-1 (``signoff/nannygai_acq_b0.toml --release``)
     - SIGNOFF PASS, 30 checks, frozen and record among them

Nothing was open: ``signoff/pending`` is empty. The record check of each run
compares its figures with ``runs/signoff.csv``, which the ``make signoff
SIGNOFF_FLAGS=--record`` of commit 3532aa9 wrote (signoff-6 and
signoff-b0-3). The record check passed in both runs (16 items each), and
each of the 14 figures that the file holds for a revision came out equal to
it, to the file's rounding: setup slack +86.9 ps (A0) and +86.3 ps (B0), hold
slack +7.9 ps, power 110.3 mW, wire length 722,063 and 722,435 um. Excerpts: ``runs/release_a0.txt`` and ``runs/release_b0.txt``.
The whole command took 145 minutes.

What later revisions must leave unchanged is recorded in
``release/a0.digest`` and ``release/b0.digest`` (every input that the A0 and
B0 stages read, the placed cells and every GDS layer); ``make signoff``
checks both first, and the release build passed that check
(``runs/digests.rst``).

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

The view check passed on both in the release build: the models' port timing
lies within 1.45 ps (SS), 0.76 ps (TT) and 0.66 ps (FF; 0.65 ps for B0) of
flat timing of the routed block, and the 359 LEF pins equal the DEF's. None
of the views is committed.

DRC beyond the sampled windows
------------------------------

Sign-off's DRC runs the deck on 160 of the die's 800 windows. Three further
seeds on each revision (the drc check alone), with the release runs' sample,
covered 365 of the 800 windows of each revision, 355 of the 663 that do not
lie wholly inside an SRAM. No run found a judged marker; every marker lay in
the 14 rules that stock blocks break too (``runs/drc_windows.rst``).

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
