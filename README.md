# Nannygai-ACQ

Nannygai-ACQ is the Galileo E1-C pilot snapshot acquisition engine of an
asset-tracker GNSS chip. It captures 8 ms of 2-bit complex samples at 4.096
Msps, and for up to 16 satellites searches 62.5 Hz Doppler bins under both
secondary-code hypotheses with a 16,384-point block floating-point FFT
correlation, four points per cycle. It is one flat block on ASAP7 with 14
SRAM macros and about 53,000 standard cells, clocked at 1.024 GHz. Revision A0
is laid out with spare cells; revision B0 is a metal-only change of it that
keeps a listed candidate on equal keys unless the new one has the lower code
phase, adds a sticky capture-overrun status flag, and clears the detector's
whole candidate ring when a satellite starts. A0 keeps a fault there, which
it cannot lose since it has taped out: a satellite that starts while the
resolver still turns the ring can list up to two entries of the satellite
before it. A0 and B0 are signed off; A0 is released (release 1.0, rebuilt
unchanged in release 1.1), and B0's current layout, which also carries the
ring clear and sets OVERRUN only for a trigger that is ignored, is signed
off by signoff-b0-4 but has not been through a release run. Revision
C0, a full-mask respin with B0's function and gated SRAM clocks for power,
is built and handed over in release 1.1 but is not signed off: its one open
check, mutants, fails for a limitation of the sign-off command (see below).
Revision D0 is C0 at a core clock of 1.2288 GHz; it meets every target at
that clock and is open on the same mutants check, for the same reason.
Revision E0 is C0 in a die 16% smaller (63,908.5 um2 at 1.3:1) for a chip
whose die must shrink; it meets every target of C0 there and is open on the
same check.

![Layout of A0](doc/layout.png)

The picture shows A0 after the clock tree and global routing, before fill
(`make picture`, drawn by `flow/picture.py`; the committed copy is generated):
the capture pair in the west, the eight work banks in two rows around the
datapath band, the twiddle table, the replica spectrum pair and the code store
in the east, the detector at the east edge.

## Targets and results

All A0 figures come from one `make signoff SIGNOFF_FLAGS=--release` run
from a clean clone of commit c272d6f (release 1.0): the RTL of f2b33c7 (the
RTL freeze), the layout flow as committed there, the own scripts, and the
release run release-a0-2 (excerpt in `runs/release_a0.txt`), unless the row
names another check. The verdict is SIGNOFF PASS with 29 checks, the record
check among them. Each figure below was compared with that run's report and
logs; all are unchanged from signoff-6 (commit 3532aa9, `runs/signoff.csv`),
since the build reproduces that layout exactly (`runs/digests.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 976.5625 ps | met, setup slack +86.9 ps | sign-off |
| functional hold at SS, TT and FF, 8 ps uncertainty | no negative slack | met, +10.2 ps at FF | sign-off |
| scan shift mode, both clocks | 10 ns | met, setup +7.08 ns, hold +7.9 ps at FF | sign-off |
| register port clock, asynchronous | 7.8125 ns | met | sign-off |
| port budgets (west 440, east 390 and 490, south 3.5 ns) | as the specification | met (sdc, constrained, slack); port skew 12.9 ps | sign-off |
| clock tree | 300 ps insertion, 30 ps skew planned | 26.8 ps skew; 330 ps mean insertion at SS (246 at TT, 200 at FF); clocks check passes | sign-off |
| sample forwarding | 3 cycles, constant | 3 cycles on every strobe | bench run forward |
| cycles per bin and hypothesis | 64,000 | 59,796 | bench run workload |
| outline | 1.3:1, long side east-west; die area goal 76,500 um2 | 310.18 x 238.68 um core, 76,422.5 um2 die; goals check passes | floorplan check, sign-off |
| starting utilization | 53% | 53.0% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations | sign-off |
| static IR drop at the bumps, per rail | 3% | VSS 1.20% (8.4 mV), VDD 0.90% at 110.3 mW | sign-off |
| DRC and LVS | no class beyond a stock block's | pass | sign-off |
| SLVT cells | 35% at most | 6.3% | routed design check |
| spare groups | 3% of cell area, every cell within 30 um, scan flops in each | 3.28%, 29.6 um, 4 scan flops in each of 90 groups | routed design check |
| cells | about 50,000 at POINTS_PER_CYCLE = 4 | 53,408 synthesized, 69,978 placed with buffers, taps and spares | sign-off |
| line and branch coverage | 90% | 99.8% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors shown to change no output | sign-off |
| equivalence of the RTL with the synthesized and placed netlists | proved | the project's proof (`make equivalence`, run in CI) proves the RTL equal to the synthesized netlist and that netlist equal to the placed one; sign-off's equiv check proves the final netlist equal to the synthesized one; sign-off's rtl check compares the RTL with the netlist but is not a full proof, since 990 of its 44,466 compare points rest on 20,000 random cycles (383 of 46,773 in D0's run); all three with scan_en and test_mode at 0 | equivalence run, sign-off |
| scan chains | 16, one clock each, balanced | 15 of 933 or 934 flops on clk_core, 1 of 80 on clk_reg; shift simulation clean | scan shift script |
| scan enable behind the SI false path | every SE pin follows scan_en | 14,076 from scan_en, 360 spare flops tied low | scan-enable check |
| control outputs after reset, four-state | never unknown | none unknown in 2,008 cycles | four-state script |
| insertion loop with the tie net at 0 (B0's paths) | no negative slack | +96.8 ps at SS (as built +176.3 ps) | tie check |
| hand-off views | LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC | built; models within 1.45 ps of flat timing, LEF pins equal the DEF's | view check |
| unit benches | pass | detector, FFT and front end pass | `make units` |

Revision B0 is a metal-only ECO of this database (`flow/eco_b0.tcl`, with the
RTL and bench change as `eco/b0.patch` and `eco/list_overrun.patch`, see
`eco/README.rst`), judged by its own configuration,
`signoff/nannygai_acq_b0.toml`, which freezes A0's placement, base layers,
pins and clock tree. Its figures come from the whole sign-off run
signoff-b0-4 (`make b0-signoff SIGNOFF_FLAGS=--record` at commit faad795;
SIGNOFF PASS with 29 checks, frozen among them; excerpt in
`runs/signoff_b0.txt`, B0's rows of `runs/signoff.csv`). Records:
`runs/b0_eco.rst` for the tie bit and the flag, `runs/list_overrun.rst`
for the ring clear and the flag's set.

| B0 target | limit | measured | run |
| --- | --- | --- | --- |
| cells added, removed, resized or moved | none | 0, 0, 0, 0; 24 spare cells connected, 48 nets routed again; the overrun flop's clock pin is the one listed clock-tree change | sign-off, frozen |
| layers below M1 | identical to A0 | identical; M1 to M7 and V1 to V6 differ | layer comparison |
| setup and hold, every mode and corner | no negative slack | setup +86.9 ps, hold +7.9 ps (shift, FF), functional hold +10.2 ps | sign-off |
| insertion loop with the tie net at 0 as built | A0's slack with the net held at 0 | +96.8 ps, equal | tie check |
| static IR drop | 3% | 1.20% | sign-off |
| bench at revision b0, gate simulation, equivalence with the B0 RTL | pass | pass | sign-off |
| ring clear and overrun flag (list and overrun bench) | a satellite's words are its own; a trigger is accepted or flagged | pass on B0's RTL; both faults seen on the sources B0 was placed from | `make units` |
| mutants of the B0 RTL | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the three survivors (2, 23; 94 in control) shown to change no output | sign-off |

### Revision C0

C0 carries B0's function with a clock gate at each SRAM and at each SRAM's
read-data register, for power (`doc/power.rst`). It has its own sources
(`c0/rtl/`, laid over B0's), stage rules (`c0.mk`), layout scripts
(`c0/flow/`), build folder (`build/c0/`) and configuration
(`signoff/nannygai_acq_c0.toml`, with the locked C0 limits). Its layout is
c0-layout-7 (`make c0-gds` of commit 2449a6f) with the metal ECO of
`eco/list_overrun.patch` from five spare cells, c0-metal-2 (`make c0-metal`,
commit cac485b; `runs/list_overrun.rst`). Its figures come from the whole
sign-off run c0-signoff-6 on that layout, the command of `make c0-signoff
SIGNOFF_FLAGS=--record` run after C0's own checks at commit cac485b
(excerpt in `runs/signoff_c0.txt`; C0's rows of `runs/signoff.csv`):
SIGNOFF OPEN, 27 checks passed, power, ir and both power goals among them,
and open only the mutants check, whose row in `signoff/pending` starts with
`tool:` (below). Every figure in the table equals that of c0-signoff-5, the
run of C0 before the ECO. Release 1.1's run of C0, release-c0-1, judged C0
before the ECO (`runs/release_1.1.rst`) and failed on that one check alone,
since a release run cannot pass a pending row. C0 is therefore not SIGNOFF
PASS.

| C0 target | limit | measured | run |
| --- | --- | --- | --- |
| power on the whole workload run (B0 bench) | 85 mW | 73.9 mW (A0 110.3); goals check passes | sign-off (`runs/c0_power.rst`) |
| energy of the workload run | 29,900 nJ | 26,021 nJ over 352.1 us (A0 38,831); goals check passes | sign-off |
| core clock at SS | 976.5625 ps | met, setup slack +55.2 ps | sign-off |
| hold, both modes, FF | no negative slack | +10.7 ps (func), +9.6 ps (shift) | sign-off |
| static IR drop, per rail | 3% | VSS 1.21%, VDD 0.90% at 73.9 mW | sign-off |
| outline and pins | A0's | equal: 314.496 x 243.000 um, all 359 LEF pins | `make c0-compare-views` |
| mean clock insertion | within 15 ps of A0's | 331.6, 244.9, 195.9 ps at SS, TT, FF (A0 329.7, 246.5, 199.6); on the views +5.4, +1.9, -0.3 ps | sign-off, `make c0-compare-views` (`runs/c0_drop_in.rst`) |
| port arcs | the specification's budgets | met (sign-off); against A0's own arcs, the worst of each group is listed in `runs/c0_port_groups.txt` and the integration notes: fwd_strobe 125.9 ps later at SS, scan_out's earliest 39.1 ps earlier at FF; `make c0-compare-arcs` fails (listed miss) | sign-off, `make c0-compare-views`, `make c0-compare-arcs` |
| clock skew | 30 ps planned | 29.0 ps at the registers (A0 26.8); port skew 12.8 ps | sign-off |
| SRAM clock pins | each through its own gate, each macro ahead of its pin registers | 14 of 14; 1,894 read-data registers through their gates; each macro leads its pin registers by 11.1 to 40.1 ps at FF | `make c0-check-sram-gates`, `scripts/sram_clock_lead.tcl` |
| scan | 16 chains, new gates on scan_en | 935 or 934 flops on clk_core, 80 on clk_reg; shift simulation clean; scan-enable check passes | own checks |
| spares, SLVT | 3% of cell area within 30 um; at most 35% | 3.41%, 29.6 um; 4.2% | routed design check |
| DRC, LVS, equivalence, gate simulation, bench at revision b0 | pass | pass | sign-off |
| ring clear and overrun flag (list and overrun bench) | a satellite's words are its own; a trigger is accepted or flagged | pass on C0's RTL; both faults seen on the sources C0 was placed from | `make units` |
| mutants | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20: open, `tool:` row. The five survivors change no output; the command's proofs stop at a 20 s CPU limit that its patience does not change (same at patience 60). The own clock-gate bench fails on each of the three gate survivors and stands in for them | sign-off, c0-mutants-p60, `make c0-gate-bench` |

### Revision D0

D0 is C0 at a core clock of 1.2288 GHz (clk_core 813.802 ps, 300 times the
sample rate), at the same slow corner, uncertainty and OCV, with B0's
function, C0's SRAM clock gates and every other target of C0. It has its own
constraints (`d0/constraints/`), synthesis script, design file, RTL
(`d0/rtl/`, laid over C0's sources), stage rules (`d0.mk`), layout scripts
(`d0/flow/`), build folder (`build/d0/`) and configuration
(`signoff/nannygai_acq_d0.toml`, with the locked D0 limits), so that the
released revisions' files stay as their digests hold them. Its baseline
(run d0-base, C0's RTL at D0's clock) placed at -71.0 ps
(`runs/d0_first_netlist.rst`); register stages in the butterfly products
and the spectrum multiplier, a skid buffer on result_ready and a look-ahead
compare in the candidate list brought placement to -29.3 ps, inside the
freeze bar of -40.7 ps (5% of the period). **D0's RTL froze at commit
e49f105**; later RTL changes need a reason from a report, a review or a
failing test. `eco/list_overrun.patch` is such a change, made for the
failing list and overrun bench.

D0's layout is d0-layout-2 (`make d0-gds` at commit f44c405, whose figures
equal d0-layout-1's at the freeze; record `runs/d0_layout.rst`) with the
metal ECO of `eco/list_overrun.patch` from five spare cells, d0-metal-2
(`make d0-metal`, commit cac485b; `runs/list_overrun.rst`). The figures
below come from the whole sign-off run d0-signoff-2 on that layout, the
command of `make d0-signoff SIGNOFF_FLAGS=--record` run after D0's own
checks at commit cac485b (excerpt `runs/signoff_d0.txt`, D0's rows of
`runs/signoff.csv`): SIGNOFF OPEN, 27 checks passed, goals, power and ir
among them; open only the mutants check, whose row in `signoff/pending`
starts with `tool:`. Its figures equal those of d0-signoff-1, the run
before the ECO, but for the setup slack (+23.9 ps against +24.5). Release
1.2's run of D0, release-d0-1, judged D0 before the ECO and failed on that
one check alone. D0 is therefore not SIGNOFF PASS.

| D0 target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 813.802 ps | met, setup slack +23.9 ps (result_ready into results_done) | d0-signoff-2 |
| hold at FF, 8 ps uncertainty | no negative slack | +16.0 ps (func), +7.4 ps (shift) | d0-signoff-2 |
| cycles per bin and hypothesis | 64,000 (goal) | 59,824 (C0 59,796): 48.7 us | d0-signoff-2, goals |
| workload energy (B0 bench) | 29,900 nJ (goal) | 25,116 nJ over 295.3 us (C0 26,021) | d0-signoff-2, goals (`runs/d0_power.rst`) |
| average power on the workload | reported, no goal | 85.0 mW (C0 73.9; plan's estimate about 82) | d0-signoff-2 |
| die area | 76,500 um2 (goal) | 76,422.5 um2, A0's outline | d0-signoff-2, goals |
| outline and pins | A0's | equal: 314.496 x 243.000 um, all 359 LEF pins | `make d0-compare-views` |
| static IR drop, per rail | 3% | VDD 1.11%, VSS 1.17% at 85.0 mW | d0-signoff-2 |
| result_ready (finding D2) | registered ready at the resolver; valid/ready rules | +96.5 ps into the skid buffer at placement (no path to the resolver); +23.9 ps at sign-off; backpressure runs pass at revision b0; `tests/units/d0_result` | d0-layout-2, d0-signoff-2 |
| insertion loop (finding D3) | one cycle; C0's list contents and tie rule | loop +75.0 ps at placement; 16 million cycles beside C0's list, fails on a wrong tie rule (`tests/units/d0_candidates`) | d0-layout-2, `make units` |
| control registers' setup (finding D4) | 100 ps at SS | 166.1 ps | `make d0-check-control-slack` |
| clock tree | 30 ps skew planned; C0's SRAM clock lead | skew 27.6 ps; mean insertion 375.6, 280.8, 227.0 ps at SS, TT, FF (C0 331.6, 244.9, 195.9; listed); 14 of 14 SRAM gates, each macro 14.7 to 52.4 ps ahead of its pin registers at FF | d0-signoff-2, `make d0-check-sram-gates`, `make d0-sram-clock-lead` |
| port arcs | the specification's budgets in ns | met; each group's worst arc against C0's in `runs/d0_port_groups.txt` and the integration notes | d0-signoff-2, `make d0-compare-views` |
| SLVT cells | 35% at most | 5.5%, all chosen by the flow's repair (slew and load at placement, setup after the tree and at global route), none by synthesis; 25.2 uW of leakage at TT over LVT | routed design check, `make d0-vt-share` |
| datapath band density | 50% planned | 23.1% at placement | `make d0-band-density` |
| spare groups | 3% of cell area, every cell within 30 um, scan flops in each | 3.52%, 28.5 um, 101 groups with four scan flops | routed design check |
| scan | 16 chains, full scan | 983 or 984 flops on clk_core, 80 on clk_reg; shift simulation clean; scan enable proved (14,831 from scan_en, 404 tied low) | own checks |
| control outputs after reset, four-state | never unknown | none unknown in 2,008 cycles | four-state script |
| DRC, LVS, equivalence, gate simulation, bench at revision b0, coverage | pass | pass; lines 99.8%, branches 99.4% | d0-signoff-2, `make d0-equivalence` |
| ring clear and overrun flag (list and overrun bench) | a satellite's words are its own; a trigger is accepted or flagged | pass on D0's RTL; both faults seen on the sources D0 was placed from | `make units` |
| mutants, a new draw on D0's RTL | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20: open, `tool:` row. The survivors are C0's, in files D0 does not change, and change no output; every mutant in D0's own files is caught or proved equivalent | d0-signoff-2, d0-mutants-1 |
| hand-off views | LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC | built; within 0.74 ps of flat timing, LEF pins equal the DEF's | `make d0-check-views` |

Cycles per bin and hypothesis after each RTL change (the locked bench's
workload run at revision b0 at D0's period; bar 64,000), and the twiddle
table fill against the bench's 60,000-cycle watchdog:

| RTL | commit | cycles per bin | placed worst slack |
| --- | --- | --- | --- |
| C0's RTL (d0-base) | e6bfcb0 | 59,796 | -71.0 ps |
| skid buffer on result_ready, look-ahead compare in the list | 319c80f | 59,796 | not placed alone |
| register stages in the butterfly products and the spectrum multiplier, one cycle of twiddle lead (the freeze) | e49f105 | 59,824 (twiddle fill 40,965 cycles, FFT unit bench) | -29.3 ps (d0-layout-1) |

The layout picture of D0 is `doc/layout_d0.png` (`make d0-picture`,
generated). The worst paths of each mode are in `runs/worst_paths_d0.txt`
(`make d0-worst-paths`).


### Revision E0

E0 places C0's netlist, with C0's constraints at 1.024 GHz, in a die of
287.604 by 222.210 um, fixed from the die goal of 64,000 um2 and not from
the cell area. It has its own floorplan and pin plan (`e0/floorplan.py`),
density plan, clock tree settings and layout scripts (`e0/`), stage rules
(`e0.mk`), build folder (`build/e0/`), configuration
(`signoff/nannygai_acq_e0.toml`, with the locked E0 limits) and power
sources, and reads C0's sources and constraints as they are. The macro row
keeps A0's order from west to east in 283.3 um instead of 298.4: the pin
strip closes to one halo, the field gap to two, and the capture and twiddle
channels to 10 um, leaving 2.80 um of reserve (`runs/e0_floorplan.rst`).
The first arrangement met the die goal with no global-route overflow.
E0 is not a drop-in for A0: the chip's floorplan is redrawn for it, and its
timing is run with E0's views (doc/integration.rst, Revision E0).

E0's layout is e0-layout-2 (`make e0-gds` at commit b9fbc2a; records
`runs/e0_floorplan.rst`, `runs/e0_layout.rst`) with the metal ECO of
`eco/list_overrun.patch` from five spare cells, e0-metal-2 (`make
e0-metal`, commit cac485b; `runs/list_overrun.rst`). The figures below come
from the whole sign-off run e0-signoff-2 on that layout, the command of
`make e0-signoff SIGNOFF_FLAGS=--record` run after E0's own checks at
commit cac485b (excerpt `runs/signoff_e0.txt`, E0's rows of
`runs/signoff.csv`): SIGNOFF OPEN, 27 checks passed, goals, power and ir
among them; open only the mutants check, whose row in `signoff/pending`
starts with `tool:`, as C0's. Every figure equals that of e0-signoff-1, the
run before the ECO. E0 is therefore not SIGNOFF PASS.

| E0 target | limit | measured | run |
| --- | --- | --- | --- |
| die area, 1.3:1, long side east-west | 64,000 um2 (goal) | 63,908.5 um2 (287.604 x 222.210 um), core 283.284 x 217.890 um | e0-signoff-2, goals |
| starting utilization | from the die goal, about 63.5% | 63.6% (A0 53.0%); placed cells fill 41.7% of the rows | `make e0-check-floorplan` |
| width budget (finding E5) | 298.4 um of A0's row into 283.3 um, 2 um of reserve | 10 um from the pin strip and field gap, 8 um from the capture and twiddle channels, 2.80 um reserve | `runs/e0_floorplan.rst` |
| channels (finding E1) | none under 9.4 um, no row segment at the die edge | narrowest 10.0 um; gaps at macro backs 4 um with no row; every grid shape connected at placement | `e0/floorplan.py`, e0-layout-2 |
| region density at placement | band 45%, bank channels 45%, capture and twiddle channels 50%, spectrum and code channels 60%, east strip 50% | 29.9%, 30.8 to 31.5%, 36.0% and 33.1%, 39.0% and 43.2%, 33.5% | `make e0-density` |
| global route | no overflow | 0; congestion map per layer `doc/congestion_e0.png` | e0-layout-2, `make e0-congestion` |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 976.6 ps | met, setup slack +48.0 ps (the twiddle square); placed -13.7 ps with ideal clocks | e0-signoff-2 |
| hold at FF, 8 ps uncertainty | no negative slack | +11.3 ps (func), +7.0 ps (shift) | e0-signoff-2 |
| clock tree | 300 ps insertion, 30 ps skew planned; no root delay buffer; C0's SRAM clock lead | mean insertion 314.9 ps at SS (views 314.6, 234.6, 189.8 ps at SS, TT, FF; C0 329.0, 242.3, 193.4; 15 ps over plan, listed); skew 19.4 ps; 14 of 14 SRAM gates, each macro 23.2 to 45.9 ps ahead of its pin registers at FF | e0-signoff-2, `make e0-compare-views`, `make e0-sram-clock-lead` |
| static IR drop, per rail (finding E2) | 3% | VDD 1.27%, VSS 1.38% at 74.5 mW, from E0's own sources (30 bumps a rail); IR trial on the first placed grid 1.07% and 1.21% | e0-signoff-2, e0-ir-trial-1 (`runs/e0_power.rst`) |
| power on the workload | 85 mW (goal) | 74.5 mW (C0 73.9; estimate about 72) | e0-signoff-2, goals |
| workload energy (B0 bench) | 29,900 nJ (goal) | 26,242 nJ over 352.1 us (C0 26,021; estimate about 25,500) | e0-signoff-2, goals |
| cycles per bin and hypothesis | 64,000 (goal) | 59,796 | e0-signoff-2, goals |
| port arcs | the specification's budgets | met; worst input setup +93.3 ps (result_ready); each group's worst arc against C0's in `runs/e0_port_groups.txt` and the integration notes | e0-signoff-2, `make e0-compare-views` |
| SLVT cells | 35% at most | 3.8%, 15.7 uW of leakage at TT over LVT (3.7% at placement) | routed design check, `make e0-vt-share` |
| spare groups | 3% of cell area, every cell within 30 um, scan flops in each | 3.41%, 25.0 um, 90 groups with four scan flops | routed design check |
| control registers' setup | 100 ps at SS | 194.9 ps | `make e0-check-control-slack` |
| floorplan and scan targets (finding E3) | E0's own targets | pass on the placed and the routed design and in CI; fails with A0's 53% target | `make e0-check-floorplan`, `make e0-check-final` |
| scan | 16 chains, full scan | 934 or 935 flops on clk_core, 80 on clk_reg; shift simulation clean; 14,091 SE pins from scan_en, 360 tied low | own checks |
| control outputs after reset, four-state | never unknown | none unknown in 2,008 cycles | four-state script |
| DRC, LVS, equivalence, gate simulation, bench at revision b0, coverage | pass | pass; lines 99.8%, branches 99.4% | e0-signoff-2 |
| ring clear and overrun flag (list and overrun bench) | a satellite's words are its own; a trigger is accepted or flagged | pass on C0's RTL, which E0 carries; both faults seen on C0's placed sources, whose netlist E0 places | `make units` |
| mutants (C0's draw) | 26 of 30, 14 of 20 in control | 25 of 30, 19 of 20: open, `tool:` row, C0's survivors, none visible at a port | e0-signoff-2 |
| digests (finding E4) | A0 to D0 unchanged | `make check-digests` passes for A0, B0, C0, D0 and E0; `release/e0.digest` fails on a changed E0 input | `runs/digests.rst` |
| hand-off views | LEF, Liberty at SS, TT, FF, netlists, SPEF, SDC | built; within 1.14 ps of flat timing, LEF pins equal the DEF's | `make e0-check-views` |

The layout picture of E0 is `doc/layout_e0.png` (`make e0-picture`,
generated) and its congestion map per layer `doc/congestion_e0.png` (`make
e0-congestion`, generated). The worst paths of each mode are in
`runs/worst_paths_e0.txt` (`make e0-worst-paths`).

![Layout of E0](doc/layout_e0.png)

## Status

Candidate list and overrun repair (B0 to E0, `runs/list_overrun.rst`). Two
faults of the RTL that B0, C0 and D0 share are mended by
`eco/list_overrun.patch` and built into each layout by a metal ECO from
spare cells: a satellite's start now clears the list's candidate register
and the detector's peak register together with the list, and OVERRUN is set
from the trigger register, so that a trigger is either accepted or flagged.
A0 keeps the list fault; it has taped out and has no OVERRUN. The list and
overrun bench passes on the RTL of B0, C0 and D0 and sees both faults on
the sources their layouts were placed from (`make units`, and CI through
`make list-overrun`). B0's whole sign-off signoff-b0-4 is SIGNOFF PASS with
29 checks, frozen among them, and the layer comparison finds every layer
below M1 equal to A0's. C0's c0-signoff-6, D0's d0-signoff-2 and E0's
e0-signoff-2 are SIGNOFF OPEN with only their mutants rows open (`tool:`,
the same survivors as before), and their figures equal those of the runs
before the ECO, but for D0's setup slack (+23.9 ps against +24.5). The
digests of all five revisions were written again and `make check-digests`
passes (`runs/digests.rst`). The interface specification now states when
SEARCH_BUSY falls, how far apart a satellite's words are, how long the
twiddle table fill takes and when the search settings are copied. Listed
weaknesses: the locked bench cannot show either fault, so the sign-off's
mutants check would not catch a mutant of the new logic (none was drawn);
no release run has judged the repaired B0 to E0. The figures of B0 come
from commit faad795 and those of C0, D0 and E0 from commit cac485b, whose
layouts the later commits leave as they are.

Revision E0 (table above): C0 in a die of 63,908.5 um2 at 1.3:1, the goal
64,000; every target of C0 is met there, setup +48.0 ps and hold +7.0 ps
(shift) at sign-off, 74.5 mW and 26,242 nJ on the workload, IR drop 1.27%
and 1.38%; its whole sign-off e0-signoff-2 (layout of commit b9fbc2a with
the metal ECO of commit cac485b) is
SIGNOFF OPEN with the mutants row alone open (`tool:`, C0's draw and
survivors, with C0's clock-gate bench standing in). The findings of the
review of the E0 plan, E1 to E5, are closed by the runs and checks named in
the design review record (doc/design_review.rst). Listed weaknesses: E0's
mean clock insertion is 314.9 ps at SS against the plan's 300 (the tree
balances its gated groups with fanout-of-one levels; runs/e0_layout.rst),
and its power and energy are 2.5 mW and 740 nJ over the plan's estimates,
which counted on shorter wires (runs/e0_power.rst). Release 1.3
(`runs/release_1.3.rst`): one `make e0-release SIGNOFF_FLAGS=--release` from
a clean clone of commit c2513bf (49 minutes) rebuilt E0 from C0's RTL to GDS
equal to `release/e0.digest`, checked the inputs of A0, B0, C0 and D0
against their digests (all equal; the four were not rebuilt in 1.3), ran
the unit benches and E0's own checks, and ran E0's release run
release-e0-1: SIGNOFF FAIL on the mutants check alone, 28 checks passed,
lock, record and goals among them (excerpt `runs/release_1.3_e0.txt`). E0's
abstract and timing models as released are in `release/e0_views/`; they are
release 1.3's, from before the list and overrun ECO, and `make e0-views`
builds those of the current layout.

Revision D0 (table above): every target is met at 1.2288 GHz, setup +23.9
ps and hold +7.4 ps (shift) at sign-off, 59,824 cycles per bin, 25,116 nJ
on the workload, 85.0 mW; its whole sign-off d0-signoff-2 is SIGNOFF OPEN
with the mutants row alone open (`tool:`, as C0's). The findings of the
review of the D0 plan, D1 to D5, are closed by the runs and tests named in
the design review record (doc/design_review.rst). Release 1.2
(`runs/release_1.2.rst`): one `make d0-release SIGNOFF_FLAGS=--release` from
a clean clone of commit b7ee743 (53 minutes) checked the inputs of A0, B0 and
C0 against their digests (all equal to release 1.1's; the three were not
rebuilt in 1.2), rebuilt D0 from RTL to GDS equal to `release/d0.digest`,
ran the unit benches and D0's own checks, and ran D0's release run
release-d0-1: SIGNOFF FAIL on the mutants check alone, 28 checks passed,
lock, record and goals among them (excerpt `runs/release_1.2_d0.txt`).

Release 1.1 (`runs/release_1.1.rst`): one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 1eb6b87 (236
minutes) checked the digests of A0, B0 and C0 (all equal), rebuilt the three
to GDS, ran every own script of all three, and ran each release run on that
build: A0 SIGNOFF PASS (release-a0-3, 29 checks) and B0 SIGNOFF PASS
(release-b0-2, 30 checks), with every recorded figure equal to release
1.0's; C0 fails on the mutants check alone (release-c0-1, 28 checks
passed), beside its ordinary run c0-signoff-5, SIGNOFF OPEN with only that
row open. `release/c0.digest` now holds C0 as released.

Release 1.0 of A0 and B0 is signed off (`runs/release_1.0.rst`): the one
`make signoff SIGNOFF_FLAGS=--release` of commit c272d6f, from a clean clone,
checked the release digests, rebuilt both revisions to GDS, ran every own
script (unit benches, floorplan and scan targets on the placed and the routed
design, tie check, scan-enable check, scan shift through all 16 chains,
four-state reset check, layer comparison of B0 against A0, view checks) and
gave SIGNOFF PASS in both release runs on that one build: release-a0-2 (29
checks) and release-b0-1 (30 checks), with `signoff/pending` empty. The
digests of both revisions (`release/`) hold what later work must leave
unchanged; three clean builds of the flow gave identical geometry
(`runs/digests.rst`). DRC ran on further windows beyond sign-off's sample
(`runs/drc_windows.rst`).

This round closed the open items of the earlier sign-off at their causes:

- Equivalence: CI's own run now proves the RTL against the synthesized
  netlist (one-way replacement, 31 s) and that netlist against the placed
  one, so `signoff/pending` is empty (`runs/equivalence.rst`).
- IR drop: the M2 rails ran up to 8 um to the nearest M5 strap at row ends
  beside the macros, under heavy clock buffers. M5 straps every 5.4 um and a
  wider M8/M9 mesh took the worst drop from 2.87% to 1.20%
  (`runs/power_grid.rst`).
- Clock skew: the SRAM clock pins hung on the leaf buffers' parent nets made
  about 300 registers up to 50 ps late; each SRAM now has a buffer of its
  own, and skew fell from 64 to 26.8 ps while setup slack rose from +45.6 to
  +86.9 ps (`runs/clock_tree.rst`).
- The functional false path to the SI pins has its proof on the routed
  netlist (`make check-scan-enable`, doc/constraints.rst).
- Mutants: the new `halves` case kills the butterfly rounding mutant; the
  survivors of both draws are argued in doc/verification.rst to change no
  output.
- Worst paths of each mode are listed in `runs/worst_paths_a0.txt` and
  `runs/worst_paths_b0.txt`, with a record in `runs/worst_paths.rst`.

Revision C0 (table above) meets every target but one: power 73.9 mW and
energy 26,021 nJ against goals of 85 mW and 29,900 nJ, from sign-off's own
power check now that the locked limits name the B0 bench's workload run. The
mutants check catches 25 of 30 against a bar of 26. Its five survivors
change no output (doc/verification.rst, Mutants of C0), and the sign-off
command leaves them undecided: its proofs stop at a 20 s CPU limit that
`patience` does not change (patience 60 gave the same, c0-mutants-p60). The
mutants row of `signoff/pending` therefore starts with `tool:`, and the own
clock-gate bench (`make c0-gate-bench`), which fails on each of the three
gate survivors, stands in for them. C0 is a drop-in for A0 in outline, pins,
grid and mean clock insertion; its port arcs meet the budgets but are not
A0's arcs (`runs/c0_port_groups.txt`, `runs/c0_drop_in.rst`), so
`make c0-compare-arcs` stays a listed miss and the chip's timing is to be
run again with C0's views (doc/integration.rst).
The layout picture of C0 is `doc/layout_c0.png` (`make c0-picture`,
generated).

D0's mean clock insertion is 375.6 ps at SS (C0 331.6, A0 329.7, plan
300): D0 keeps C0's tree, whose buffer between the clock port and the root
(about 18 ps at SS) was there to centre C0's insertion on A0's, and the
tree builder gave D0 a deeper tree: the clock path to the sample port's
registers passes 14 buffers in D0 against 11 in C0 (ten levels below the
root against six), read with OpenSTA's expanded clock path on the SS views
of both builds of this round; the build's settings of the tree are C0's.
It is listed; the port budgets
count from the mean arrival, and the chip's clock is balanced anew for D0
(doc/integration.rst).

Weaknesses kept: copies of one peak in neighboring bins and the other
hypothesis still fill the list until the resolver merges them (design review
finding 18). The worst IR drop still depends in part on which clock buffer
sits at a row end beside a macro: the grid reads 2.10% on VDD on the previous
placement (IR trial), against 0.90% on this one. The mean clock insertion
delay is 330 ps at SS against the planned 300 ps. The unit benches run from
`make signoff`, not in CI, which already takes about 20 minutes.

The block is flat, so there is no level below it and no flat timing across a
hierarchy to report. Clock insertion delay, skew and the skew at the port
registers are measured by the sign-off command's clocks check.

POINTS_PER_CYCLE = 4 is the only setting implemented; 2 and 8 stop
elaboration, so their cell counts were not measured.

The RTL was frozen at b26a237, reopened for the third review's findings, and
is frozen again at f2b33c7. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, synthesis, the floorplan and placement stages, the floorplan and scan
target check, the early sign-off run on the placed DEF, the equivalence
of the RTL with the synthesized and the placed netlists, E0's
floorplan and scan target check and region densities on E0's placement, and
the list and overrun bench (`make list-overrun`) on the RTL of B0, C0 and D0
and on the sources their layouts were placed from. `make` alone builds
through placement and the layout picture; `make gds` continues through the
clock tree, routing, the hold ECO and the GDS, and `make views` writes the
hand-off views (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC).
`make b0-gds` and `make b0-views` apply the B0 ECO to that database.
`make c0-gds` builds revision C0 from its own sources into `build/c0/`, and
`make c0-views`, `make c0-compare-views`, `make c0-check-sram-gates` and
`make c0-signoff` give its views, their drop-in comparison with A0's
(outline, pins, mean clock insertion), its gate check and its sign-off;
`make c0-compare-arcs` also holds its port arcs to A0's, which C0 fails.
`make c0-gate-bench` checks the SRAM clock gates of C0's wrappers cycle by
cycle. `make d0-gds` builds revision D0 into `build/d0/`, and `make
d0-views`, `make d0-check-views`, `make d0-compare-views`, `make
d0-check-control-slack`, `make d0-sram-clock-lead`, `make d0-vt-share`,
`make d0-endpoints`, `make d0-worst-paths`, `make d0-power-breakdown` and
`make d0-signoff` give its views, their checks and comparisons with A0 and
C0, its own analyses and its sign-off. `make d0-release` is the release of
D0 alone: it checks the inputs of A0, B0 and C0 against their digests
(`make check-digest-inputs`), rebuilds D0, checks it against
`release/d0.digest`, and runs the unit benches and D0's own checks and
sign-off. `make c0-compare-views` also writes the table of port groups
(`runs/c0_port_groups.txt` is a copy of it). `make e0-gds` builds revision
E0 from C0's netlist into `build/e0/`, and `make e0-density`, `make
e0-congestion`, `make e0-picture`, `make e0-views`, `make e0-check-views`,
`make e0-compare-views`, `make e0-check-control-slack`, `make
e0-sram-clock-lead`, `make e0-vt-share`, `make e0-ir-trial`, `make
e0-power-sources`, `make e0-c0-channels`, `make e0-worst-paths`, `make
e0-power-breakdown` and `make e0-signoff` give its region densities,
congestion map, picture, views, their checks and comparison with C0, its own
analyses, its power sources and its sign-off. `make e0-release` is the
release of E0 alone: it checks the inputs of A0, B0, C0 and D0 against their
digests, rebuilds E0, checks it against `release/e0.digest`, and runs the
unit benches and E0's own checks and sign-off. `make e0-handoff` copies
E0's abstract and timing models into `release/e0_views/`.
`make signoff` runs the unit benches, the own scripts, the view checks and
the sign-off command for A0, then for B0 (`make b0-signoff`), then C0's own
checks and its sign-off (`make c0-signoff`), then D0's view comparison and
its own checks and sign-off (`make d0-signoff`), then E0's view comparison
and its own checks and sign-off (`make e0-signoff`);
`SIGNOFF_FLAGS=--record` or `--release` passes that option to each sign-off
run. `make signoff` first checks the release digests of A0, B0, C0, D0 and E0
(`make check-digests`: every input that their stages read, their placed cells
and every GDS layer, against `release/a0.digest`, `release/b0.digest`,
`release/c0.digest`, `release/d0.digest` and `release/e0.digest`, which `make digests` writes from a clean build; record
in `runs/digests.rst`), and `make compare-builds OTHER=<build folder>`
compares the GDS of A0, B0 and C0 of two builds layer by layer. `make worst-paths` lists the worst paths of the last runs, and
`make ir-trial GRID=... POWER_REPORT=...` estimates the drop of a grid variant.

Make `build/` a link to a folder outside the checkout before the first run,
for example `ln -s /var/cache/nannygai/build build`. Stages are redone when the
content of their inputs changes (`scripts/stamp.sh`).

Tools the project needs: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/`
(see `tools/README.rst` for versions and which tool runs each step),
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Verilator, KLayout with
its Python module (`$PYTHON_EXE`), and Python 3 with NumPy.

## Where things are

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review record, verification |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact Python model and its tests (`python3 model/run_tests.py`) |
| `tests/cases/` | testbench cases generated by `tests/cases/generate.py` |
| `tests/units/` | unit benches of the RTL groups |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
| `a0.mk`, `b0.mk`, `views.mk`, `c0.mk`, `d0.mk`, `e0.mk` | stage rules of A0, B0, the hand-off views, C0, D0 and E0 |
| `c0/` | C0's RTL (laid over B0's sources), layout scripts and A0's pin places |
| `d0/` | D0's RTL (laid over C0's sources), constraints at 813.802 ps, design file and layout scripts |
| `e0/` | E0's floorplan and pin plan, density plan and check, targets, layout scripts, congestion map and the analyses of C0's channels |
| `flow/` | layout stages (Tcl), floorplan geometry, GDS merge and picture (Python) |
| `scripts/` | stage stamps, log checks, own checks (floorplan and scan targets, tie, scan enable, views, release digests), power sources, analyses (drop map, clock arrivals, worst paths, IR trial, DRC windows) |
| `release/` | digests of the released revisions A0, B0, C0, D0 and E0 (generated by `make digests`), E0's abstract and timing models (`make e0-handoff`) |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and records of the runs that decided something |
| `eco/` | the B0 source patch and how the B0 sources are made |
| `tools/` | tool-specific scripts and settings |
