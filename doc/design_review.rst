Design review record
====================

The plan was checked before design work by reviewers who had only the
requirements and the plan, and again after the specification changed the
architecture. Each row gives a failing case that was shown, the fix, and the
test or run that must show it closed.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The twiddle table is an SRAM and nothing wrote it, so the replica's
       first pass read undefined words and every result was garbage.
     - high
     - The twiddle generator fills the table after each core reset and sets
       TABLE_READY. A search waits for it.
     - Bench runs ``workload`` and ``reset_results`` (search right after a
       reset); model test of the table against exact cosine and sine; four-state
       simulation after reset of the routed netlist (``tools/four_state.sh``).
   * - 2
     - Keeping the listed entry on ties did not give the earliest code phase,
       because arrival order is not phase order (phase 4196 at cycle 100,
       phase 200 at cycle 200, equal power).
     - high
     - The key is {power, tie bit, inverted phase}. The tie bit comes from one
       kept tie cell: 1 in A0 (new wins), a spare TIELO in B0 (lowest phase
       wins, equal phase keeps the listed entry).
     - Bench run ``ties`` with the A0 and B0 expectations; B0 ECO run
       (``runs/b0_eco.rst``).
   * - 3
     - A tie rule rebuilt from spares needed about 200 cells and added 40 to
       100 ps to the single-cycle insertion loop.
     - high
     - The same tie-bit hook, so B0 moves one net and adds no delay.
     - B0 tie check: loop slack +111.9 ps at SS, equal to A0's with the tie
       net held at 0.
   * - 4
     - A trigger during a search restarted the capture, whose writes collided
       with the load phase's reads of both single-port capture macros and
       changed the tag mid-search.
     - high
     - A trigger while a capture or search is busy is ignored. B0's overrun
       flag records it.
     - Bench run ``trigger_busy``; B0 bench (``trigger_busy`` at revision
       b0 checks the flag).
   * - 5
     - A core reset within about 13 ns of the core's access cleared the
       acknowledge and read data, so a write was repeated or lost at random
       and a read returned mixed bits.
     - high
     - The core side accesses only out of reset, and its acknowledge and read
       data registers clear only while the synchronized request is low.
     - Bench run ``core_reset_handshake`` at a sweep of offsets.
   * - 6
     - With synchronous reset, the unit enables closed the clock gates three
       cycles into a reset, so gated flops never saw it and kept old
       candidates and a high result_valid.
     - high
     - Clock gates are enabled while their domain is in reset.
     - Bench run ``reset_results``; four-state simulation after reset of the
       routed netlist.
   * - 7
     - The detector windows broke at the lane seams and the wrap: a main peak
       at 4097 made its side peak at 4095 a false maximum whose +2 neighbor
       was missing.
     - medium
     - Each lane holds its first eight powers and is fed the next lane's after
       its own, so every phase is evaluated once with all neighbors.
     - Bench run ``seams`` (peaks at 0, 2, 4094, 4097, 8192 and 16383).
   * - 8
     - A candidate moved from 998 to 1000 needed the power at 1002, which was
       never stored, and the list order went stale.
     - medium
     - Entries store the powers at plus and minus two and four samples. The
       resolver sorts again after a move and merges equal phases. Finding 31
       later removed the move, which window maxima made unreachable.
     - Bench run ``sidepeak``.
   * - 9
     - A key normalized to 10 bits without the shift ranked 511 above 520
       and tied 300 with 600.
     - medium
     - The key's exponent is the power exponent plus the leading-one position.
     - Model test of key order against exact powers; bench run ``ties``.
   * - 10
     - The stage budget left out register overhead: 47 ps remained for a 700
       ps loop.
     - high
     - About 760 ps of logic and wire per stage; the loop planned at 650 ps
       or less.
     - Placed timing of the insertion loop at SS (placement run).
   * - 11
     - A pin register gives 36 to 54 ps of hold at FF against the macros'
       58 ps, so about 2,000 macro inputs each needed a delay cell.
     - medium
     - SRAM clock pins come from a buffer of their own on the net one level
       above their pin registers' leaves, about 40 ps early.
     - Clock tree run and sign-off: functional hold met at FF on every macro
       input (run record "Full sign-off of the first routed A0").
   * - 12
     - The band between the bank rows had to hold crossbar, butterfly,
       twiddle and multipliers at 50 to 60% density.
     - medium
     - The twiddle unit moves to the twiddle macro's pin channel, and global
       placement holds the band at 50%.
     - Placement run: density and global-route overflow of the band.
   * - 13
     - One set of the listed spare cells is 1.25 um2, so 48 sites gave 0.8%
       of the cell area, and ASAP7 has no MUX2.
     - medium
     - Groups of about 3.9 um2 without MUX2, on a grid of at most 34 um sized
       for 3.2% of the cell area.
     - Own floorplan check: spare share, 30 um reach and scan flops in every
       group.

Review of the specification
---------------------------

The specification changed the plan's bank schedule (one bank access per
cycle), the twiddle generator (iterative CORDIC), the rounding and the
floorplan, so it was reviewed again on the same terms.

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 14
     - With the tie bit a constant 1, ``{key, 1, ~phase} > {key, 0, ~phase}``
       reduces to ``key >= key``, so synthesis could remove the eight phase
       comparators that B0 needs, and no spare group could rebuild them.
     - high
     - The tie bit comes from an instantiated TIEHI cell that synthesis keeps,
       and the flow marks it and its net dont_touch. The A0 netlist was
       checked: the tie net drives an inverter that feeds the eight
       comparators.
     - Synthesis run of the first placement (netlist read by hand); B0 ECO
       run (the tie bit moves to a spare tie-low net).
   * - 15
     - The requirement says B0 keeps the listed entry; the specification lets
       a new equal key with a lower phase win.
     - medium
     - No change. Keeping the listed entry does not give the earliest code
       phase, which is what the change is for (finding 2).
     - Bench runs at revision b0, against the B0 expected words of every
       case.
   * - 16
     - The overrun flag had no bit, no clear address and no A0 value, so no
       bench could check it.
     - medium
     - STATUS[3] OVERRUN, set by a TRIGGER while busy, cleared by writing
       one, reading 0 in A0; set wins over a clear in one cycle.
     - B0 bench run ``trigger_busy``; B0 sign-off.
   * - 17
     - Only one lane maximum is kept per cycle, so a second real peak in
       another lane at the same m is lost to weaker peaks of later cycles.
     - medium
     - Fixed later by finding 29: every window maximum is held and offered.
     - Bench run ``lanes``.
   * - 18
     - Copies of one peak in neighboring bins and the other hypothesis fill
       the list, and the resolver's merge then leaves few valid entries
       (seen in the workload case: one valid rank).
     - medium
     - None yet. A phase match inside the insertion loop would keep one entry
       per phase; it changes the loop and is held for a later revision.
     - Bench run ``workload`` shows the behavior.
   * - 19
     - A bin whose power sum F is 0 gave a floor key of 0, so every candidate
       of the satellite was reported detected.
     - medium
     - Bins with F = 0 are left out of the floor minimum.
     - Model test ``test_zero_floor_bin_is_skipped``; detector unit bench
       case of a satellite of silent bins.
   * - 20
     - A core reset drops forwarded words, and a core reset is the only way
       to stop a search, so stopping a search costs the tracking channels
       16 samples.
     - high
     - No change to the block: the plan holds fwd_strobe low in reset. The
       interface document tells the integrator to reset the core only when
       the words can be lost.
     - Bench run ``forward``.
   * - 21
     - The interface said that a core reset returns every register to its
       reset value, which would cut an acknowledge short.
     - medium
     - The core half of the register bridge is not cleared by the core reset,
       as the RTL already does; the interface now says so.
     - Bench run ``core_reset_handshake``.
   * - 22
     - A 40 um spare grid of 5 um2 groups gave 2.99% of the cell area.
     - medium
     - The grid pitch is derived for 3.2% and capped at 34 um.
     - Own floorplan check (spares).
   * - 23
     - Bin overflow, the code store across a reset and the CODE_DATA bit
       order were not stated.
     - low
     - Bins wrap as signed 8 bits, the code store keeps its contents, and
       data bit j is chip ``32*chunk + j``.
     - Bench runs ``registers`` and ``workload``.
   * - 24
     - The result outputs leave about 82 ps after a 300 ps tree, so any gate
       after the output register fails.
     - low
     - result_valid and result_data come straight from registers beside the
       east pins.
     - Placement and sign-off timing of the result ports.
   * - 25
     - The code store has no place on the south edge under the bank rows or
       the capture pair at 234 um of height.
     - low
     - The code store has its own column in the south-east corner.
     - Own floorplan check (macro places).
   * - 26
     - Rounding half up put a false peak at code phase 0, 29 to 74 times the
       mean power in pure noise, so noise-only searches detected it.
     - high
     - Data rounds half away from zero.
     - Bench run ``noise``; model cases.

Review of the search and the insertion loop
-------------------------------------------

A third review worked concrete cases through the processing sequence, the
detector and the revision plan. The fixes changed the specification, the
model, the RTL and the flow, and the rows at the end were found while the
fixes were made.

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 27
     - A capture that starts at code phase 8,192 with secondary chips +1, -1,
       +1 folds to zero under h = +1 and to +2 then -2 times the code under
       h = -1, so the cyclic correlation cancels at the true phase. The model
       of the time listed a noise phase at rank 0, not detected.
     - high
     - For h = -1 the correlation is negacyclic: the capture is wiped two
       bins lower and the replica is twisted by ``n/32768`` turn. Every bin
       runs with h = +1 first, then the replica is rebuilt twisted for h = -1.
       The peak is now 0.6 dB below that of chips +1, +1, +1 in the model.
     - Bench runs ``secondary`` and ``workload`` (chips +1 -1 +1); model test
       ``test_alternating_chips_keep_the_peak``, which fails on the previous
       model.
   * - 28
     - Timing analysis propagates the A0 tie cell's constant, so the paths
       that decide equal keys by code phase, which B0 makes live, are not
       timed or repaired in A0, and B0 can no longer change a cell.
     - high
     - The flow repairs the insertion loop with the tie net as built and with
       it held at 0, and an own check times the routed loop both ways.
     - Own check ``make check-tie`` on the routed design.
   * - 29
     - Lanes 0 and 1 peak at phases 100 and 4196 in the same cycle; the lane
       reduction passed on only the stronger, and the same collision repeats
       in every bin, so a true peak could be lost to interference.
     - high
     - A candidate is the strongest power of its nine-power window, so one
       lane finds at most one every five cycles. Each lane holds its maximum
       until the insertion loop takes it, oldest first, and every maximum is
       offered.
     - Bench run ``lanes``; model tests ``test_same_cycle_maxima_all_listed``
       and the cycle reference, which asserts that no pending maximum is
       overwritten.
   * - 30
     - A host code write during a search could meet the replica read on the
       single-port code store.
     - medium
     - Already handled: CODE_DATA written while SEARCH_BUSY is ignored and
       CODE_ADDR does not count, as the interface states, so no host write
       reaches the store during a search.
     - Bench run with code writes during a search (see the verification
       guide).
   * - 31
     - With window maxima a listed entry is never weaker than its powers at
       ``n+-2``, so the resolver's move to a side peak can no longer happen.
     - low
     - The move step and the stored powers at ``n+-4`` are removed. A side
       peak that noise lifts above its main peak is listed at its own phase,
       as before.
     - Bench run ``sidepeak``.
   * - 32
     - The plain and the twisted replica are quantized with different store
       shifts, so h = +1 powers stood 5 dB above h = -1 in the model, and a
       noise-only search detected eight candidates against the h = -1 floor.
     - high
     - A bin's block exponent starts from its replica's exponent.
     - Bench run ``noise``; model test of the extreme inputs' exponents.

Review of the D0 revision plan
------------------------------

The plan for D0, the 1.2288 GHz speed grade of C0 (architecture, "Revision
D0: the 1.2288 GHz speed grade"), was reviewed for what breaks at limits,
mode changes and budgets before D0's work began. Its five findings, D1 to D5,
are taken here with the run or test that shows each closed. The runs are
listed in the table of runs (runs folder).

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The core period lived only in files that A0, B0 and C0 share and
       their release digests hold (functional SDC, synthesis script,
       design file): left alone, D0 would be built at 976.6 ps; edited, the
       released revisions' digest checks fail.
     - high
     - D0 has its own functional and shift SDC at 813.802 ps (crossing and
       reset bounds restated unchanged in ns), its own synthesis script and
       its own design file with clk_core at 0.813802 ns (``d0/``,
       ``tools/d0_synth.tcl``).
     - ``make check-digest-inputs`` (every input of A0, B0 and C0 against
       release 1.1's digests) passes on the commits that add D0; D0's
       sign-off run d0-signoff-1 reports period_ns 0.8138 and its bench log
       prints clk_core's period from the command line as 0.8138020 ns.
   * - D2
     - result_ready ran through 12 cells into the side-peak resolver's
       state; at 813.8 ps with 490 ps outside the block it would fail, and a
       plain register on ready breaks the valid/ready transfer.
     - high
     - A two-entry skid buffer at the east pins (``d0/rtl/result_stream.sv``):
       result_ready drives one register and the buffer's select; the
       resolver sees a registered ready.
     - Placed timing from result_ready in D0's freeze run (runs/d0_layout.rst);
       the locked bench's backpressure runs at revision b0 at D0's period;
       unit bench ``tests/units/d0_result`` against C0's stream (fails on a
       dropped skid entry).
   * - D3
     - The insertion loop's planned first lever was already used: the new
       candidate's key, tie bit and phase come from flops.
     - medium
     - Look-ahead compare (``d0/rtl/candidate_list.sv``): the next
       candidate's nine compares one cycle ahead, registered and carried with
       their entries, selected in the loop by the current load and shift.
       Which peaks survive and B0's tie rule are unchanged.
     - Unit bench ``tests/units/d0_candidates``: C0's list beside D0's on
       16 million cycles of random candidates with many equal keys and equal
       phases, the whole list compared every cycle; it fails on a wrong tie
       rule, a wrong phase compare and a wrong head. D0's setup into the list
       at SS in the freeze run and in sign-off.
   * - D4
     - B0's kind of spare-cell change (13 gates into the status read) would
       fail by about 75 ps at 813.8 ps.
     - medium
     - The control registers' read data and status-flag logic keep at least
       100 ps of setup slack at SS.
     - ``make d0-check-control-slack`` on the routed design (fails on a
       200 ps bar).
   * - D5
     - The power estimate scaled the fixed SRAM power with the clock, and an
       inherited average power goal would have been judged against it.
     - medium
     - D0's only power goal is the workload energy (29,900 nJ); average
       power is reported.
     - Sign-off power and goals on the workload run at revision b0
       (d0-signoff-1, runs/d0_power.rst).

Review of the E0 revision plan
------------------------------

The plan for E0, C0 in a smaller outline (architecture, "Revision E0: the
smaller outline"), was reviewed before E0's work began. Its five findings,
E1 to E5, are taken here with the run or check that shows each closed. The
runs are listed in the table of runs (runs folder).

.. list-table::
   :header-rows: 1
   :widths: 4 20 6 30 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - A pin strip closed to two halos leaves row segments of 2 um between
       the die edge and capture macro 0's halo, too short to take M5 straps
       of both nets, so their rails and taps stay unconnected; any channel
       under 9.4 um has the same fault.
     - high
     - The pin strip closes to one halo, and no channel between macros is
       narrower than two halos and one M5 strap pitch (9.4 um): the capture
       and twiddle channels are 10 um, the gaps at macro backs 4 um with no
       row. ``e0/floorplan.py`` fails on a gap that would leave a shorter
       row segment.
     - The placement stage's power-grid check on E0 (every shape of VDD and
       VSS connected, e0-layout-2) and the channel table of
       runs/e0_floorplan.rst.
   * - E2
     - The IR check of C0 and D0 reads power sources written from A0's
       routed DEF, partly outside E0's die, and rewriting that file breaks
       the released digests.
     - high
     - E0 has its own power sources file (``signoff/nannygai_acq_e0.power.toml``,
       ``make e0-power-sources``) from E0's routed DEF by A0's bump rule,
       read only by E0's configuration; A0's file is unchanged. The estimate
       comes from an IR trial on E0's first placed grid.
     - ``make e0-ir-trial`` on e0-layout-1's placement (1.07% VDD, 1.21%
       VSS) and E0's sign-off ir check (e0-signoff-1), with the sites per
       rail in runs/e0_power.rst.
   * - E3
     - The floorplan and scan target check accepted only 53% utilization,
       read A0's place script for the routing layers and ran in CI on A0
       alone.
     - medium
     - The check takes a revision's targets file (``e0/targets.tcl``: 63.5%
       and E0's place script) and prints the placed cells' share of the
       rows; without one the targets stay A0's.
     - ``make e0-check-floorplan`` and ``e0-check-final`` pass on E0 (in
       E0's sign-off rule), ``make ci`` runs it on E0's placement, and it
       fails on E0 with A0's 53% target; A0's, C0's and D0's checks pass
       as before.
   * - E4
     - The digest script walks flow/, constraints/, tb/ and c0/, so an E0
       file there would break the released digests.
     - high
     - Every E0 file lives in ``e0/`` or beside it (``e0.mk``, E0's
       configuration, limits and power sources in ``signoff/``) and in E0's
       own digest entry; E0 reads C0's sources and constraints unchanged
       and holds no RTL.
     - ``make check-digests`` passes for A0, B0, C0, D0 and E0 after E0
       lands; ``release/e0.digest`` fails on a changed E0 input
       (``e0/density_plan.tcl``).
   * - E5
     - At 65% and 63,000 um2 the core could be at most 281.2 um wide, and
       370 um2 of added flops would have pushed the die over the goal.
     - high
     - The outline is fixed from the 64,000 um2 goal; the pin strip and
       field gap give 10 um, the capture and twiddle channels 8 um, which
       leaves 2.80 um of reserve.
     - The width budget in runs/e0_floorplan.rst and the goals check of
       e0-signoff-1 (die_area_um2 63,908.5 against 64,000).
