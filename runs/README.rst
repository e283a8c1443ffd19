Runs
====

One row per run that decided something. Slacks are in ps, setup at SS and
hold at the worst corner and mode, from the flow's own reports unless the run
is a sign-off run, whose figures are the sign-off command's. Placement is
timed with ideal clocks, the clock tree and global routing on estimated wires,
routing and sign-off on extracted wires. The records in this folder give the
failing paths or report lines, the cause, the fix and the figures before and
after.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
     - record
   * - synth-1
     - f72e932
     - synthesis
     - -202 (estimate)
     - 
     - 
     - 
     - 
     - 37,507 with macros
     - first_netlist.rst
   * - place-1
     - f72e932
     - placement
     - -227.5
     - -481.4
     - 
     - 
     - 
     - 
     - first_netlist.rst
   * - route-1
     - 15be318
     - detailed routing, GDS
     - +25.0
     - 0
     - +7.6
     - 4 gcell edges
     - 0 (router)
     - 40,959
     - first_route.rst
   * - signoff-1
     - 15be318
     - sign-off without the function group
     - met (func)
     - 
     - -48.6 (shift, FF)
     - 
     - 2 rule classes
     - 
     - first_signoff.rst
   * - grid-2
     - ae42db7
     - sign-off power and IR
     - 
     - 
     - 
     - 
     - 
     - 
     - power_grid.rst
   * - grid-3
     - 5cf22af
     - sign-off power and IR
     - 
     - 
     - 
     - 
     - 
     - 
     - power_grid.rst
   * - place-6
     - 19247a9
     - placement
     - -12.0
     - -20.3
     - 
     - 
     - 
     - 40,286
     - placement_margin.rst
   * - signoff-2
     - 5cf22af
     - full sign-off
     - +79.5
     - 0
     - +3.5
     - 
     - 0 (deck, 160 windows)
     - 10,869 cells
     - full_signoff.rst
   * - signoff-3
     - b26a237
     - full sign-off, with --record
     - +41.3
     - 0
     - -4.1 (shift, FF)
     -
     - 0 (deck, 160 windows)
     - 10,893 cells
     - full_signoff.rst
   * - eco-1
     - b8f7542
     - hold ECO on the signoff-3 layout, sign-off timing alone
     - +41.3
     - 0
     - +8.8 (shift, FF)
     -
     - 0 (router)
     -
     - tie_bit_timing.rst
   * - build-3
     - f2b33c7
     - hold ECO, GDS
     - +26.9
     - 0
     - +12.8 (func), +10.4 (shift)
     - 2 gcell edges
     - 0 (router)
     - 41,127
     - search_and_detector.rst
   * - signoff-4
     - f2b33c7
     - full sign-off of build-3, with --record: SIGNOFF PASS
     - +45.6
     - 0
     - +9.1 (shift, FF)
     -
     - 0 (deck)
     - 10,990 cells
     - search_and_detector.rst
   * - signoff-5
     - 3c8f90f
     - full sign-off of build-3 with the shared configuration file, --record:
       SIGNOFF PASS, figures equal to signoff-4
     - +45.6
     - 0
     - +9.1 (shift, FF)
     -
     - 0 (deck)
     - 10,990 cells
     - search_and_detector.rst
   * - b0-eco-1
     - 7b49251
     - B0 metal-only ECO of build-3, GDS
     - +26.9
     - 0
     - +12.8 (func), +10.4 (shift)
     -
     - 0 (router)
     - no cell changed
     - b0_eco.rst
   * - signoff-b0-1
     - 7b49251
     - full sign-off of B0
     - +45.6
     - 0
     - +9.1 (shift, FF)
     -
     - 0 (deck)
     - 10,990 cells
     - b0_eco.rst (frozen failed on the added clock sink)
   * - signoff-b0-2
     - 6bb94ba
     - full sign-off of B0, with --record
     - +45.6
     - 0
     - +9.1 (shift, FF)
     -
     - 0 (deck)
     - 10,990 cells
     - b0_eco.rst
   * - build-4
     - bdb304a
     - build-3's flow rebuilt, GDS; base of the analyses below
     - +26.9
     - 0
     - +12.8 (func), +10.4 (shift)
     - 2 gcell edges
     - 0 (router)
     -
     - power_grid.rst, clock_tree.rst
   * - ir-1
     - bdb304a
     - sign-off power and IR alone on build-4: VDD 2.37%, VSS 2.87%
     -
     -
     -
     -
     -
     -
     - power_grid.rst
   * - cts-1
     - 8c524d5 (clock tree only)
     - own buffer for each SRAM clock pin, on build-4's placement, GDS
     - +50.6
     - 0
     - +10.6 (func), +10.2 (shift)
     -
     - 0 (router)
     -
     - clock_tree.rst
   * - cts-2
     - trial
     - as cts-1 with clusters of 32 and BUFx16f: latency 369 to 385 ps at
       the tree, dropped
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - ir-trial-1
     - af2d914
     - ``make ir-trial`` of six grid variants on build-4
     -
     -
     -
     -
     -
     -
     - power_grid.rst
   * - build-5
     - 8c524d5 without the global-route repair change
     - fourth grid and the SRAM clock buffers, GDS; ``--only slack, clocks,
       power, ir, electrical``: skew 24.9 ps, IR 1.20%, electrical failed on
       the scan enable slew (455 ps at SS)
     - +85.8 (sign-off)
     - 0
     - +7.3 (shift, FF, sign-off)
     - 1 gcell edge
     - 0 (router)
     -
     - power_grid.rst, clock_tree.rst
   * - eq-1 to eq-5
     - bdb304a and e322be8
     - equivalence of the RTL with the synthesized netlist; eq-5 passes
     -
     -
     -
     -
     -
     -
     - equivalence.rst
   * - signoff-6
     - 3532aa9
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, A0:
       SIGNOFF PASS, 28 checks; own scripts pass
     - +86.9
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - 10,904 cells
     - worst_paths.rst, power_grid.rst, clock_tree.rst
   * - signoff-b0-3
     - 3532aa9
     - the same ``make signoff``, B0: SIGNOFF PASS, 29 checks; own scripts pass
     - +86.3
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - no cell changed
     - b0_eco.rst, release_1.0.rst
   * - release-a0-1
     - 3532aa9
     - ``signoff run --release`` of A0 on the build of signoff-6: SIGNOFF
       PASS, 29 checks (record check within 2%)
     - +86.9
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - 10,904 cells
     - release_1.0.rst
   * - rep
     - ca8a395
     - ``make gds b0-gds`` from a clean clone: every layer of A0 and B0 equal
       to signoff-6's build (``make compare-builds``); digests written
     -
     -
     -
     -
     -
     -
     - digests.rst
   * - release-a0-2
     - c272d6f
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (digest
       check passed): A0 release run, SIGNOFF PASS, 29 checks
     - +86.9
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - 10,904 cells
     - release_1.0.rst
   * - release-b0-1
     - c272d6f
     - the same command and build: B0 release run, SIGNOFF PASS, 30 checks
       (frozen and record among them); 145 minutes for both
     - +86.3
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - no cell changed
     - release_1.0.rst
   * - drc-a0-1..3, drc-b0-1..3
     - ca8a395
     - the drc check alone, seeds 1 to 3, on the rep build: 365 of 800
       windows covered with the release runs' sample
     -
     -
     -
     -
     - 0 judged markers
     -
     - drc_windows.rst
   * - c0-layout-1..3
     - d0c210a
     - C0 to GDS (build c0b): macro gates two levels above the pin registers'
       leaf (1), raised until each macro leads (2), with 25 ps of margin (3)
     - +29.6, +66.2, +50.1
     -
     - +10.2, +10.1, +10.3 (shift, FF)
     -
     -
     -
     - c0_clock_gates.rst
   * - c0-power-1, c0-power-3
     - d0c210a
     - power check alone on layouts 1 and 3, with the B0 bench's run named
       (probe): 74.0 and 74.3 mW
     -
     -
     -
     -
     -
     -
     - c0_power.rst
   * - c0-layout-4
     - da2e76b
     - C0 to GDS (build c0c) with every pin at A0's place; views compared
       with A0's: outline and pins equal, insertion and arcs not
     - +29.8
     - 0
     - +10.8 (shift, FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-power-4
     - da2e76b
     - power, ir and goals alone on layout 4 (probe): 74.0 mW, 26,060 nJ,
       IR 1.13%
     -
     -
     -
     -
     -
     -
     - c0_power.rst
   * - c0-signoff-1
     - da2e76b
     - whole sign-off of C0 on layout 4: SIGNOFF FAIL, 24 passed; mutants
       (25 of 30) and record failed; power, ir, goals open (locked run name)
     - +39.3
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,749 cells
     - signoff_c0.txt
   * - c0-signoff-2
     - 996cc8d
     - whole sign-off of C0 on layout 4 with --record: the same figures;
       C0's rows written to signoff.csv; mutants, power, ir, goals open
     - +39.3
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,749 cells
     - signoff_c0.txt
   * - c0-layout-5
     - e5c6228
     - as layout 4 with the port registers held at A0's places (build c0d):
       arcs still up to 154 ps worse than A0's; reverted
     - +23.3
     - 0
     - +10.4 (shift, FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-tree-trials (base, e1 to e8)
     - da2e76b
     - C0's tree stage alone, from scratch copies of c0/flow/cts.tcl, on
       layout 4's placed database: where the registers turn late (the SRAM
       gates hung on the tree) and what cures it (e7: through a BUFx4 each,
       ICGx4 group gates; registers' mean 400.6 to 353.1 ps at SS estimates)
     - +20.8 (base), +33.5 (e7)
     - 0
     - +7.5 (FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-trial-targets-1, -2
     - cf1f400
     - A0's port arcs as external delays in the tree and global routing
       stages (builds c0e and c0g); the repair could not meet them; reverted
       in 7e87750
     - -95.7, -107.8 (tree stage, against the targets)
     - -19,161, -28,163
     - -44.9 (FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-layout-6
     - 6d894dc
     - C0 to GDS (build c0e) with the SRAM gates hung through buffers and
       ICGx4 group gates; drop-in check passes (mean insertion -10.0 ps at
       SS against A0's views); sram gate check, scan shift and four-state pass
     - +45.3
     - 0
     - +10.2 (shift, FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-clocks-6
     - 6d894dc
     - sign-off's clocks check alone on layout 6: mean insertion 314.7,
       231.9, 185.1 ps (A0 329.7, 246.5, 199.6), skew 24.8 ps, port skew
       14.2 ps
     -
     -
     -
     -
     -
     -
     - c0_drop_in.rst
   * - c0-layout-7
     - 2449a6f
     - as layout 6 with a BUFx12f between the clock port and the tree's root
       (build c0h); drop-in check +5.4, +1.9, -0.3 ps at SS, TT, FF
     - +47.4
     - 0
     - +10.4 (shift, FF)
     -
     -
     -
     - c0_drop_in.rst
   * - c0-power-5
     - 2449a6f
     - power and ir alone on layout 7 (probe): 73.9 mW, 26,021 nJ, IR 1.21%
       (VSS)
     -
     -
     -
     -
     -
     -
     - c0_power.rst
   * - c0-signoff-3
     - 2449a6f
     - whole sign-off of C0 on layout 7 with --record (make c0-signoff, after
       the own checks): SIGNOFF OPEN, 24 passed; mutants (25 of 30), power,
       ir, goals open; mean insertion 331.6, 244.9, 195.9 ps, skew 29.0 ps
     - +55.2
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,495 cells
     - signoff_c0.txt
   * - c0-signoff-4
     - 89777e6
     - make c0-signoff from a clean clone, with A0 built in the same folder
       for the drop-in check: A0's layout as released (flow +75.3, +10.1),
       C0's DEF identical to layout 7 and every GDS layer equal; clock-gate
       bench, views and drop-in check pass; SIGNOFF OPEN, 24 passed, record
       check passes (every C0 figure equal to signoff.csv); lock not
       applicable outside the project's folder
     - +55.2
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,495 cells
     - signoff_c0.txt
   * - c0-signoff-5
     - 4bab15d
     - whole sign-off of C0 with the corrected lock, --record (make
       c0-signoff on the clean build of 89777e6, layout 7): SIGNOFF OPEN, 26
       passed, only mutants open (25 of 30); power 73.9 mW, 26,021 nJ, IR
       1.21% (VSS), both goals pass; lock not applicable outside the
       project's folder
     - +55.2
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,495 cells
     - signoff_c0.txt, c0_power.rst
   * - c0-mutants-p60
     - 4bab15d
     - the mutants check alone (--only mutants, -j 6) on c0-signoff-4's
       build, from a copy whose C0 configuration sets patience = 60 in place
       of 4: same draw, same 25 of 30 and 19 of 20 caught, same survivors;
       the proofs' CPU limit stays 20 s; 689 s
     -
     -
     -
     -
     -
     -
     - Verification, Mutants of C0
   * - release-a0-3
     - 1eb6b87
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone (release
       1.1; digests of A0, B0 and C0 passed): A0 release run, SIGNOFF PASS,
       29 checks, figures equal to release-a0-2
     - +86.9
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - 10,904 cells
     - release_1.1.rst
   * - release-b0-2
     - 1eb6b87
     - the same command and build: B0 release run, SIGNOFF PASS, 30 checks
     - +86.3
     - 0
     - +7.9 (shift, FF)
     -
     - 0 (deck)
     - no cell changed
     - release_1.1.rst
   * - release-c0-1
     - 1eb6b87
     - the same command and build: C0's own checks pass, then its release
       run: SIGNOFF FAIL on the mutants check alone (tool: row; 25 of 30), 28 checks passed, record and goals among them; make stopped with its exit status; 236 minutes for the whole command
     - +55.2
     - 0
     - +9.6 (shift, FF)
     -
     - 0 (deck)
     - 10,495 cells
     - release_1.1.rst
   * - d0-base
     - e6bfcb0
     - D0's baseline: C0's RTL synthesized under D0's constraints (813.802
       ps) and laid out with D0's stages to GDS (``make d0-gds`` with an
       empty D0_RTL_DIR); placed -71.0 ps, TNS -266.1, 12 failing endpoints
       in four units; +14.9 after the tree, +13.6 at global route
     - +21.3
     - 0
     - +10.9 (func), +15.0 (shift)
     - 0
     -
     - 57,736 cells (synthesis)
     - d0_first_netlist.rst
   * - d0-twiddle-trial
     - (overlay)
     - placement with a reworked twiddle unit (its square and cube
       multipliers, in a D0_RTL_DIR overlay that was not committed): the
       twiddle paths fell from +20.7 to -38.5 ps at placement, so the
       change was not taken and D0 keeps C0's twiddle unit
     - -38.5 (placed)
     -
     -
     -
     -
     -
     - d0_layout.rst
   * - d0-layout-1
     - e49f105
     - D0's RTL freeze laid out to GDS (``make d0-gds``): placed -29.3 ps
       (bar -40.7), TNS -62.7, 7 endpoints; +8.7 after the tree, +11.0 at
       global route, overflow 0; hold ECO 35 cells; bench at revision b0
       passes, 59,824 cycles per bin
     - +16.5
     - 0
     - +10.1 (shift, FF), +14.5 (func)
     - 0
     - 0 (router)
     - 60,504 cells (synthesis)
     - d0_layout.rst
   * - d0-layout-2
     - f44c405
     - the same on a new build folder after a machine restart: every
       stage's figures equal d0-layout-1's
     - +16.5
     - 0
     - +10.1 (shift, FF), +14.5 (func)
     - 0
     - 0 (router)
     - 60,504 cells (synthesis)
     - d0_layout.rst
   * - c0-mutants-2
     - f44c405
     - C0's mutants check alone again (``--only mutants -j 6``, 477 s),
       command 1.6d: the same draw, 25 of 30 and 19 of 20, the same six
       survivors; proofs still under a 20 s CPU limit
     -
     -
     -
     -
     -
     -
     - Verification, Mutants of D0
   * - d0-mutants-1
     - f44c405
     - D0's mutants check alone (``--only mutants -j 4``, 607 s): a new
       draw on D0's RTL, 25 of 30 and 19 of 20 caught; the six survivors
       are C0's, in files D0 leaves as C0's; every mutant in D0's own files
       caught or proved equivalent
     -
     -
     -
     -
     -
     -
     - Verification, Mutants of D0
   * - d0-signoff-1
     - f44c405
     - ``make d0-signoff SIGNOFF_FLAGS=--record`` on d0-layout-2, with D0's
       mutants row added to ``signoff/pending`` (own checks first: floorplan
       and band density, routed design, scan enable, SRAM gates, control
       slack 166.1 ps, scan shift, four-state, view checks, clock-gate
       bench): SIGNOFF OPEN, 27 passed, only mutants open (tool: row, 25 of
       30); power 85.0 mW, 25,116 nJ, IR 1.11%/1.17%, all three goals pass;
       period_ns 0.8138; 39 minutes for the sign-off command
     - +24.5
     - 0
     - +7.4 (shift, FF)
     -
     - 0 (deck)
     - 11,446 cells
     - signoff_d0.txt, d0_power.rst, worst_paths_d0.txt
   * - release-d0-1
     - b7ee743
     - ``make d0-release SIGNOFF_FLAGS=--release`` from a clean clone
       (release 1.2): inputs of A0, B0 and C0 equal to their digests (not
       rebuilt), D0 rebuilt equal to its digest, unit benches and D0's own
       checks pass, then D0's release run: SIGNOFF FAIL on the mutants check
       alone (tool: row; 25 of 30), 28 checks passed, lock, record and goals
       among them; 53 minutes for the whole command
     - +24.5
     - 0
     - +7.4 (shift, FF)
     -
     - 0 (deck)
     - 11,446 cells
     - release_1.2.rst
   * - e0-layout-1
     - b9fbc2a with C0's tree settings
     - E0's floorplan (die 63,908.5 um2, core 283.3 x 217.9 um, starting
       utilization 63.6%) laid out to GDS on C0's netlist: placed -13.7 ps,
       TNS -32.6; every region under its density plan; both nets' grids
       connected; tree 388 to 404 ps with BUFx4 in it; +16.3 at global
       route, overflow 0
     - +27.5
     - 0
     - +10.3 (shift, FF), +11.5 (func)
     - 0
     - 0 (router)
     - 9,454 (cells after scan, C0's netlist)
     - e0_floorplan.rst
   * - e0-tree-trials
     - b9fbc2a
     - the tree stage alone on e0-layout-1's placement, three settings:
       BUFx4 out of the buffer list 325 to 334 ps (795 buffers), clusters of
       40 over 60 um 372 to 389 ps, a skew bound of 30 ps unchanged at 388
       to 404 ps (1,040 buffers)
     - +29.2 (BUFx4 out)
     - 0
     - +8.7 (func)
     -
     -
     -
     - e0_layout.rst
   * - e0-ir-trial-1
     - b9fbc2a
     - ``make e0-ir-trial`` on e0-layout-1's placement with the instance
       powers of d0-signoff-1 (85.0 mW, 50,930 instances matched by name):
       E0's grid and bumps give 1.07% on VDD and 1.21% on VSS
     -
     -
     -
     -
     -
     -
     - e0_power.rst
   * - e0-layout-2
     - b9fbc2a
     - the same with BUFx4 out of the tree: tree 325 to 334 ps, +29.2
       after its repair, +19.1 at global route with overflow 0, 0 router
       violations, hold ECO 4 buffers; rerun from the commit's floorplan
       gave an equal placement, so no stage after it was redone
     - +35.2
     - 0
     - +10.5 (shift, FF), +10.9 (func)
     - 0
     - 0 (router)
     - 9,454 (cells after scan, C0's netlist)
     - e0_floorplan.rst, e0_layout.rst
   * - e0-signoff-1
     - b9fbc2a
     - ``make e0-signoff SIGNOFF_FLAGS=--record`` on e0-layout-2, with E0's
       mutants row in ``signoff/pending`` (own checks first: floorplan
       targets and region densities, routed design, scan enable, SRAM
       gates, control slack 195.0 ps, scan shift, four-state, view checks
       within 1.14 ps, clock-gate bench): SIGNOFF OPEN, 27 passed, only
       mutants open (tool: row, C0's draw, 25 of 30); die 63,908 um2, 74.5
       mW, 26,242 nJ, IR 1.27%/1.38%, all four goals pass; mean insertion
       314.9 ps, skew 19.4 ps; 40 minutes for the whole command
     - +48.0
     - 0
     - +7.0 (shift, FF), +11.3 (func)
     -
     - 0 (deck)
     - 10,517 cells
     - signoff_e0.txt, e0_layout.rst, e0_power.rst, worst_paths_e0.txt
   * - release-e0-1
     - c2513bf
     - ``make e0-release SIGNOFF_FLAGS=--release`` from a clean clone
       (release 1.3): E0 rebuilt from C0's RTL with every stage's figures
       equal to e0-layout-2's and equal to its digest, inputs of A0, B0, C0
       and D0 equal to their digests (not rebuilt), unit benches and E0's
       own checks pass, then E0's release run: SIGNOFF FAIL on the mutants
       check alone (tool: row; 25 of 30), 28 checks passed, lock, record
       and goals among them; 49 minutes for the whole command
     - +48.0
     - 0
     - +7.0 (shift, FF)
     -
     - 0 (deck)
     - 10,517 cells
     - release_1.3.rst
   * - b0-eco-2
     - faad795
     - ``make b0-gds`` on A0's routed database (equal to its digest): B0's
       ECO with the ring clear and the flag set from the trigger register,
       24 spare cells, 46 nets routed again, worst slacks as before the ECO
     - +75.3
     - 0
     - +10.0 (func, FF), +10.1 (shift)
     -
     - 0 (router)
     -
     - list_overrun.rst
   * - c0-metal-1, d0-metal-1, e0-metal-1
     - faad795
     - ``make c0-metal d0-metal e0-metal``: the flag's whole next state
       from spares (23, 19, 23 cells), 0 router violations, worst slacks
       unchanged; D0's control register check +87.8 ps against its bar of
       100 (E0's +112.7), so the ECO was changed
     - +47.4, +16.5, +35.2
     - 0
     - +10.4, +10.1, +10.5 (shift)
     -
     - 0 (router)
     -
     - list_overrun.rst
   * - c0-metal-2, d0-metal-2, e0-metal-2
     - cac485b
     - the same with the set gate's decode inputs moved to the trigger
       register: 5 spare cells each, 13, 12 and 14 nets routed again,
       worst slacks unchanged; control register checks +166.1 ps (D0) and
       +194.9 ps (E0); the ECO netlists proved equal to the patched RTL
     - +47.4, +16.5, +35.2
     - 0
     - +10.4, +10.1, +10.5 (shift)
     -
     - 0 (router)
     -
     - list_overrun.rst
   * - signoff-b0-4
     - faad795
     - ``make b0-signoff SIGNOFF_FLAGS=--record`` on b0-eco-2, judged
       against B0's patched RTL: SIGNOFF PASS, 29 checks, frozen among them
       (the overrun flop's clock pin the one listed change), mutants 28 of
       30 and 19 of 20 (survivors 2, 23, 94 as before), 110.3 mW, IR
       1.20%; 53 minutes beside other runs
     - +86.9
     - 0
     - +7.9 (shift, FF), +10.2 (func)
     -
     - 0 (deck)
     -
     - signoff_b0.txt, list_overrun.rst
   * - c0-signoff-6
     - cac485b
     - the sign-off command of ``make c0-signoff SIGNOFF_FLAGS=--record`` on
       c0-layout-7 with c0-metal-2, after C0's own checks by make (routed
       design, scan enable, SRAM gates, scan shift, four-state, views within
       2 ps, drop-in comparison, clock-gate bench), against C0's patched
       RTL: SIGNOFF OPEN, 27 passed, only mutants open (tool: row, the same
       five survivors, 25 of 30); every figure equal to c0-signoff-5's;
       55 minutes for the command
     - +55.2
     - 0
     - +9.6 (shift, FF), +10.7 (func)
     -
     - 0 (deck)
     - 10,495
     - signoff_c0.txt, list_overrun.rst
   * - d0-signoff-2
     - cac485b
     - the sign-off command of ``make d0-signoff SIGNOFF_FLAGS=--record`` on
       d0-layout-2 with d0-metal-2, after D0's own checks by make (control
       slack 166.1 ps, views within 0.74 ps), against D0's patched RTL:
       SIGNOFF OPEN, 27 passed, only mutants open (tool: row, the same five
       survivors, 25 of 30); setup +23.9 ps into results_done from
       result_ready (d0-signoff-1 +24.5), every other figure equal; 55
       minutes for the command
     - +23.9
     - 0
     - +7.4 (shift, FF), +16.0 (func)
     -
     - 0 (deck)
     - 11,446
     - signoff_d0.txt, list_overrun.rst
   * - e0-signoff-2
     - cac485b
     - the sign-off command of ``make e0-signoff SIGNOFF_FLAGS=--record`` on
       e0-layout-2 with e0-metal-2, after E0's own checks by make (control
       slack 194.9 ps, views within 1.14 ps, region densities), against
       C0's patched RTL: SIGNOFF OPEN, 27 passed, only mutants open (tool:
       row, C0's five survivors, 25 of 30); every figure equal to
       e0-signoff-1's; 60 minutes for the command
     - +48.0
     - 0
     - +7.0 (shift, FF), +11.3 (func)
     -
     - 0 (deck)
     - 10,517
     - signoff_e0.txt, list_overrun.rst

The IR drops of the grid runs are in the power grid record: 6.19% and 6.32%
(grid-1, within signoff-1), then VDD under 3% and VSS 3.76% (grid-2), then
2.88% (grid-3), 2.23% in signoff-3, 2.87% in signoff-4, and 1.20% with the
fourth grid in signoff-6. ``signoff.csv`` holds the figures of the last full sign-off
run, written by its ``--record`` option.
