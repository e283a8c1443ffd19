# Nannygai-ACQ

Nannygai-ACQ is the Galileo E1-C pilot snapshot acquisition engine of an
asset-tracker GNSS chip. It captures 8 ms of 2-bit complex samples at 4.096
Msps, and for up to 16 satellites searches 62.5 Hz Doppler bins under both
secondary-code hypotheses with a 16,384-point block floating-point FFT
correlation, four points per cycle. It is one flat block on ASAP7 with 14
SRAM macros and about 53,000 standard cells, clocked at 1.024 GHz. Revision A0
is laid out with spare cells; revision B0 is a metal-only change of it that
keeps a listed candidate on equal keys unless the new one has the lower code
phase, and adds a sticky capture-overrun status flag.

![Layout of A0](doc/layout.png)

The picture shows A0 after the clock tree and global routing, before fill
(`make picture`, drawn by `flow/picture.py`; the committed copy is generated):
the capture pair in the west, the eight work banks in two rows around the
datapath band, the twiddle table, the replica spectrum pair and the code store
in the east, the detector at the east edge.

## Targets and results

All A0 figures come from build-3: the RTL of commit f2b33c7 (the RTL freeze)
and the layout flow as committed in b8f7542, which later commits leave
unchanged for A0, built with `make gds` and judged by one whole run of the
sign-off command (signoff-5, with the configuration as committed; excerpt in
`runs/signoff_a0.txt`, figures in `runs/signoff.csv`), unless the row names
another run. signoff-4, on the earlier single-file configuration, gave the
same figures. The verdict is
SIGNOFF PASS with 28 checks.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 976.5625 ps | met, setup slack +45.6 ps | sign-off |
| functional hold at SS, TT and FF, 8 ps uncertainty | no negative slack | met, +13.9 ps at FF | sign-off |
| scan shift mode, both clocks | 10 ns | met, setup +7.17 ns, hold +9.1 ps at FF | sign-off |
| register port clock, asynchronous | 7.8125 ns | met | sign-off |
| port budgets (west 440, east 390 and 490, south 3.5 ns) | as the specification | met (sdc, constrained, slack); port skew 31 ps | sign-off |
| clock tree | 300 ps insertion, 30 ps skew planned | 323 ps latency at SS, 64 ps skew; clocks check passes | sign-off |
| sample forwarding | 3 cycles, constant | 3 cycles on every strobe | bench run forward |
| cycles per bin and hypothesis | 64,000 | 59,796 | bench run workload |
| outline | 1.3:1, long side east-west | 310.18 x 238.68 um core | floorplan check |
| starting utilization | 53% | 53.0% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations | sign-off |
| static IR drop at the bumps, per rail | 3% | 2.87% (20.1 mV) at 109.7 mW | sign-off |
| DRC and LVS | no class beyond a stock block's | pass | sign-off |
| SLVT cells | 35% at most | 3.6% | routed design check |
| spare groups | 3% of cell area, every cell within 30 um, scan flops in each | 3.25%, 29.6 um, 4 scan flops in each of 90 groups | routed design check |
| cells | about 50,000 at POINTS_PER_CYCLE = 4 | 53,408 synthesized, 70,815 placed with buffers, taps and spares | sign-off |
| line and branch coverage | 90% | 99.8% and 99.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off |
| scan chains | 16, one clock each, balanced | 15 of 933 or 934 flops on clk_core, 1 of 80 on clk_reg; shift simulation clean | scan shift script |
| control outputs after reset, four-state | never unknown | none unknown in 2,008 cycles | four-state script |
| insertion loop with the tie net at 0 (B0's paths) | no negative slack | +111.9 ps at SS (as built +159.3 ps) | tie check |

Revision B0 is a metal-only ECO of this database (`flow/eco_b0.tcl`, with the
RTL and bench change as `eco/b0.patch`), judged by its own configuration,
`signoff/nannygai_acq_b0.toml`, which freezes A0's placement, base layers,
pins and clock tree. Record: `runs/b0_eco.rst`, excerpt in
`runs/signoff_b0.txt`.

| B0 target | limit | measured | run |
| --- | --- | --- | --- |
| cells added, removed, resized or moved | none | 0, 0, 0, 0; 38 nets routed again | sign-off, frozen |
| layers below M1 | identical to A0 | identical; M1 to M7 and V1 to V6 differ | layer comparison |
| setup and hold, every mode and corner | no negative slack | setup +45.6 ps, hold +9.1 ps (shift, FF) | sign-off |
| insertion loop with the tie net at 0 as built | A0's slack with the net held at 0 | +111.9 ps, equal | tie check |
| static IR drop | 3% | 2.87% | sign-off |
| bench at revision b0, gate simulation, equivalence with the B0 RTL | pass | pass | sign-off |
| mutants of the B0 RTL | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off |

## Status

Revision A0 is signed off: one whole sign-off run gives SIGNOFF PASS, and
the own scripts pass (floorplan and scan targets on the placed and the
routed design, the tie check, scan shift through all 16 chains and the
four-state reset check). Revision B0 is signed off too: its whole run of
`signoff/nannygai_acq_b0.toml` gives SIGNOFF PASS with 29 checks, frozen
among them, and its own scripts pass (layer comparison, tie check, scan shift
and four-state check on the B0 netlist).

The third design review (findings 27 to 32 in the design review record)
changed the function before this sign-off: the h = -1 correlation is
negacyclic, so a secondary chip change inside the capture no longer cancels
the peak; every window maximum of a lane reaches the candidate list; both
hypotheses share one power scale; and the flow times and repairs the
insertion loop with the tie net as built and held at 0, so that B0's paths
are closed in A0.

Open: CI's own equivalence run proves the placed netlist equal to the
synthesized one but stays inconclusive for the RTL against the synthesized
netlist; it stands in `signoff/pending` (the sign-off command's own rtl and
equiv checks pass). Weaknesses kept as the plan defines them: copies of one
peak in neighboring bins and the other hypothesis still fill the list until
the resolver merges them (design review finding 18). The unit benches of the
RTL groups (`tests/units`) are run by hand, not in CI.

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

It runs the sign-off command's lock, design and bench checks, synthesis, the
floorplan and placement stages, the floorplan and scan target check, the
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF. `make` alone builds through placement and the layout picture;
`make gds` continues through the clock tree, routing, the hold ECO and the
GDS. `make b0-gds` applies the B0 ECO to that database, and `make signoff`
runs the own scripts and the sign-off command for A0 and then for B0
(`make b0-signoff`).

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
| `flow/` | layout stages (Tcl), floorplan geometry, GDS merge and picture (Python) |
| `scripts/` | stage stamps, log checks, floorplan and scan target check |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | table of runs and records of the runs that decided something |
| `eco/` | the B0 source patch and how the B0 sources are made |
| `tools/` | tool-specific scripts and settings |
