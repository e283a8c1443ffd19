Digests of the released revisions A0, B0 and C0
===============================================

Later revisions must leave A0 and B0 (release 1.0) and C0 (release 1.1) as
released. ``release/a0.digest``, ``release/b0.digest`` and
``release/c0.digest`` hold what to compare; they are generated files, written
by ``scripts/digest.py`` through ``make digests``, and ``make signoff`` checks
them first (``make check-digests``).

What a digest holds
-------------------

- One line for each input file that the revision's stages read: the RTL that
  ``design.json`` lists, ``design.json``, every file under ``constraints/``
  and ``flow/`` (layout scripts, cell models of the clock gate and the tie
  cells), the stage rules ``a0.mk`` and ``views.mk``, the synthesis script and
  the tool settings of ``tools/``, the stamp, file-list and log scripts, and
  the A0 configurations (``signoff/nannygai_acq.toml`` with its common,
  limits and power files). B0's digest adds ``b0.mk``, ``eco/b0.patch``, the
  bench under ``tb/`` (which B0's patch changes), ``scripts/b0_sources.py``
  and ``signoff/nannygai_acq_b0.toml``: 69 and 75 lines. C0's adds to B0's
  its stage rules ``c0.mk``, every file under ``c0/`` (its RTL, layout
  scripts and A0's pin places) and its configuration and locked limits
  (``signoff/nannygai_acq_c0.toml``, ``signoff/nannygai_acq_c0.limits.toml``):
  91 lines.
- One line for each cell view of the kit that the stages read (technology and
  cell LEFs of the R, L and SL flavors, the three SRAM LEFs and Liberty views,
  the cell Liberty views at SS, TT and FF, the cell GDS, the stream layer
  files and the wire RC settings): 62 lines (131 and 137 input lines in all), named relative to the kit's
  platform folder. The stages read two SIMPLE RVT libraries at FF (dated
  211120 and 250407), since their file pattern matches both; both are listed.
- One line for the placed cells: the digest of the DEF's components (name,
  master, status, place, orientation), 235,069 of them in A0 and B0 and
  227,998 in C0.
- One line for each GDS layer: every shape of the layer, through the cell
  hierarchy (the top cell's own shapes, sorted, and for each child cell with
  shapes on the layer its name, its own digest on the layer and the sorted
  transformations of its instances). The GDS header, which holds the date of
  writing, is not read. 42 layers.

Two clean builds give identical geometry
----------------------------------------

Three clean builds were compared, each from a clone of its commit in a build
folder of its own, with the thread count pinned at 4 (``tools/tools.mk``):

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - made by
   * - final
     - 3532aa9
     - ``make signoff SIGNOFF_FLAGS=--record`` (release 1.0's first run)
   * - rep
     - ca8a395
     - ``make gds b0-gds``
   * - rel
     - c272d6f
     - ``make signoff SIGNOFF_FLAGS=--release`` (release 1.0 of both)

The commits differ in records, documents, the lock copy and the split of the
stage rules into ``a0.mk``, none of which changes a command that a stage
runs.

- Layer comparison (``make compare-builds OTHER=final`` on rep, which runs
  ``scripts/compare_layers.py --identical`` for A0 and B0): 235,055 placed
  instances in each, 0 differ, every layer identical, for both revisions.
  The DEFs and netlists of final and rep are byte-identical; the GDS files
  differ only in the date of their header.
- The digests were written from rep (``make digests``). The ``make signoff``
  of rel checked them before anything else: "a0: PASS, 131 inputs, the placed
  cells and 42 layers equal the release" and "b0: PASS, 137 inputs, the placed
  cells and 42 layers equal the release".

No cause of difference had to be removed: the stages run at a fixed thread
count, read no date, and write the same DEF from the same inputs.

The checks seen to fail
-----------------------

- Digest, changed input: in a scratch clone, one comment line appended to
  ``flow/pdn.tcl``; ``digest.py check a0`` on rep's A0 gave "input
  flow/pdn.tcl: differs" and "FAIL, 1 of 174 lines differ", exit 1.
- Digest, changed geometry: ``digest.py check a0`` on rep's B0 GDS and DEF
  gave 13 differing lines, the layers M1 to M7 and V1 to V6 (as B0's ECO
  changes them), with the placed cells equal; exit 1.
- Layer comparison with ``--identical``: A0 against B0 of rep fails on the
  layers that B0's ECO reroutes.

Runs
----

- rep: ``make gds b0-gds`` in a clean clone of ca8a395, about 9 minutes.
- compare-builds: ``make compare-builds BUILD=rep OTHER=final``, 5 minutes.
- digest: 25 s a revision (``scripts/digest.py``).

C0's digest
-----------

``release/c0.digest`` (196 lines: 153 inputs, the placed cells and 42
layers) was written by ``digest.py write c0`` from the GDS and DEF of the
clean build of 89777e6 (c0-signoff-4, whose layout equals c0-layout-7) with
the tree of eb42b49, and checked there (PASS). Seen to fail: with one comment
line appended to ``c0/flow/cts.tcl`` in a scratch copy, ``digest.py check
c0`` gave "input c0/flow/cts.tcl: differs" and "FAIL, 1 of 196 lines
differ", exit 1. A0's and B0's digests were checked against the release
build of c272d6f after ``digest.py`` learned C0 (both PASS). The release 1.1
build (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
1eb6b87) passed all three digest checks first: A0 131 inputs, B0 137 and C0
153, with the placed cells and all 42 layers of each equal.

D0's digest
-----------

``release/d0.digest`` (219 lines: 176 inputs, the placed cells and 42
layers) was written by ``digest.py write d0`` from the GDS and DEF of
d0-layout-2 (the build that d0-signoff-1 judged), with D0's stage rules as
committed beside it, and checked there (PASS). Seen to fail: with one comment
line appended to ``d0/flow/place.tcl``, and then to
``d0/rtl/butterfly.sv``, ``digest.py check d0`` gave "input ... differs" and
"FAIL, 1 of 219 lines differ", exit 1; restored, it passed again.
``make signoff`` checks all four digests (``make check-digests``).
Release 1.2 rebuilds D0 alone (``make d0-release``): there ``make
check-digest-inputs`` compares the inputs of A0, B0 and C0 with their
digests (131, 137 and 153 inputs, all equal on the commits that add D0),
and D0's rebuilt GDS and DEF are checked against ``release/d0.digest``.

On the build folder of d0-layout-2, made anew after a machine restart
(commits f44c405 to b7ee743, whose differences lie outside every digest's
inputs except D0's stage rules, which ``release/d0.digest`` holds as
committed), ``make check-digests`` rebuilt A0's, B0's and C0's GDS and
passed for all four: A0 131 inputs, B0 137, C0 153 and D0 176, with the
placed cells and all 42 layers of each equal to their digests.

E0's digest
-----------

``release/e0.digest`` (212 lines: 169 inputs, the placed cells and 42
layers) was written by ``digest.py write e0`` from the GDS and DEF of
e0-layout-2 (the build that e0-signoff-1 judged) and checked there (PASS).
Its inputs are C0's (A0's files and folders, B0's and C0's) with E0's stage
rules (``e0.mk``), its folder (``e0/``), its configuration, locked limits
and power sources; E0 adds no file to the folders that the other digests
walk. Seen to fail: with one density in ``e0/density_plan.tcl`` changed,
``digest.py check e0`` gave "input e0/density_plan.tcl: differs" and "FAIL,
1 of 215 lines differ" (the digest then held 215 lines), exit 1; restored,
it passed again. ``make signoff``
checks all five digests (``make check-digests``), and ``make e0-release``
compares the inputs of A0, B0, C0 and D0 with their digests
(``DIGEST_INPUTS="a0 b0 c0 d0" make check-digest-inputs``) and checks E0's
rebuilt GDS and DEF against ``release/e0.digest``.

On the build folder of e0-layout-2, after E0's commits (up to cd3098e),
``make check-digests`` passed for all five, and again at c2513bf: A0 131
inputs, B0 137, C0 153, D0 176 and E0 169, with the placed cells and all 42
layers of each equal to their digests. A0's GDS was merged again from its
routed DEF first, equal to its digest.

Two faults of the first release attempts of E0 were found by these checks.
A clean clone built E0 without ``PYTHONDONTWRITEBYTECODE``, and
``e0/floorplan.py``'s import of ``flow/floorplan.py`` left
``flow/__pycache__`` in a folder that A0's to D0's digests walk, so
``check-digest-inputs`` failed for all four ("in this build, not in the
digest"). E0's scripts now write no bytecode cache (b0d2e2b). Then E0's own
digest held three ``e0/__pycache__`` files from a byte-compile in the
working tree, which the clean build lacked; ``digest.py`` now skips
bytecode caches in the folders it walks (97708a9), which no earlier digest
held, and E0's digest was written again (c2513bf).

Digests after the candidate list and overrun ECOs
-------------------------------------------------

The metal ECOs of ``eco/list_overrun.patch`` (``runs/list_overrun.rst``)
changed the inputs of every digest and the wiring of B0 to E0, so all five
were written again by ``make digests`` on the build that the sign-off runs
of the ECOs judged (commit cac485b with ``scripts/digest.py`` reading the
new patch as an input of B0 and every later revision). In each revision the
placed cells line is unchanged, since the ECOs only connect spare cells that
were already placed:

.. list-table::
   :header-rows: 1

   * - digest
     - lines
     - what changed
   * - ``release/a0.digest``
     - 178
     - inputs only: ``flow/eco_b0.tcl`` and the two new ECO scripts in
       ``flow/``, which A0's digest walks; cells and all 42 layers equal
   * - ``release/b0.digest``
     - 185
     - inputs, and the layers from M1 (19/0) to M7 (70/0) with their vias;
       every layer below M1 equal
   * - ``release/c0.digest``, ``release/e0.digest``
     - 201, 217
     - inputs, and M1 to M7 with their vias
   * - ``release/d0.digest``
     - 224
     - inputs, and M1 to M6 with their vias

Before the rewrite, ``digest.py check a0`` on the rebuilt A0 gave "FAIL, 3
of 176 lines differ", all three inputs in ``flow/`` (``eco_b0.tcl`` differs,
``eco_list_overrun.tcl`` and ``eco_spares.tcl`` not in the digest), with
A0's placed cells and layers equal to the release digest.

On the build that the sign-off runs of the ECOs judged, ``make
check-digests`` then passed for all five: A0 133 inputs, B0 140, C0 156,
D0 179 and E0 172, with the placed cells and all 42 layers of each equal to
their digests.
