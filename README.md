# Nannygai-ACQ

Nannygai-ACQ is the Galileo E1-C pilot snapshot acquisition engine of an
asset-tracker GNSS chip. It captures 8 ms of 2-bit complex samples at 4.096
Msps, and for up to 16 satellites searches 62.5 Hz Doppler bins under both
secondary-code hypotheses with a 16,384-point block floating-point FFT
correlation, four points per cycle. It is one flat block on ASAP7 with 14
SRAM macros and about 54,000 standard cells, clocked at 1.024 GHz. Revision A0
is laid out with spare cells; revision B0 is a metal-only change of it.

![Layout of A0](doc/layout.png)

The picture shows A0 after the clock tree and global routing, before fill
(`make picture`, drawn by `flow/picture.py`; the committed copy is generated):
the capture pair in the west, the eight work banks in two rows around the
datapath band, the twiddle table, the replica spectrum pair and the code store
in the east, the detector at the east edge.

## Targets and results

All figures come from commit b26a237 (the RTL freeze), built with `make gds`
and judged by one full run of the sign-off command (excerpt in
`runs/signoff_a0.txt`, figures in `runs/signoff.csv`), unless the row names
another run. The sign-off verdict is SIGNOFF FAIL on one hold endpoint in
shift mode, which stands open in `signoff/pending`; A0 is not signed off.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | 976.5625 ps | met, setup slack +41.3 ps | full sign-off |
| functional hold at SS, TT and FF, 8 ps uncertainty | no negative slack | met, +12.1 ps at FF | full sign-off |
| scan shift mode, both clocks | 10 ns | setup met; hold -4.1 ps at one of 29,987 endpoints (open) | full sign-off |
| register port clock, asynchronous | 7.8125 ns | met | full sign-off |
| port budgets (west 440, east 390 and 490, south 3.5 ns) | as the specification | met (sdc, constrained, slack); port skew 30 ps | full sign-off |
| clock tree | 300 ps insertion, 30 ps skew planned | 293 ps mean latency, 65 ps skew; clocks check passes | full sign-off |
| sample forwarding | 3 cycles, constant | 3 cycles on every strobe | bench run forward |
| cycles per bin and hypothesis | 64,000 | 59,792 | bench run workload |
| outline | 1.3:1, long side east-west | 310.28 x 238.68 um core | floorplan check |
| starting utilization | 53% | 53.0% | floorplan check |
| routing layers | signals M1 to M7, power M8 and M9 | met, 0 router violations | full sign-off |
| static IR drop at the bumps, per rail | 3% | 2.23% (15.6 mV) at 109.8 mW | full sign-off |
| DRC and LVS | no class beyond a stock block's | pass | full sign-off |
| SLVT cells | 35% at most | 5.1% | routed design check |
| spare groups | 3% of cell area, every cell within 30 um, scan flops in each | 3.28%, 29.6 um, 4 scan flops in each of 90 groups | routed design check |
| cells | about 50,000 at POINTS_PER_CYCLE = 4 | 54,636 synthesized, 70,706 placed with buffers, taps and spares | full sign-off |
| line and branch coverage | 90% | met | full sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | full sign-off |
| scan chains | 16, one clock each, balanced | 15 of 927 or 928 flops on clk_core, 1 of 80 on clk_reg; shift simulation clean | scan shift script |
| control outputs after reset, four-state | never unknown | none unknown in 2,008 cycles | four-state script |

## Status

Revision A0 is not signed off. It is built from RTL to GDS at full size,
with every stage scripted, and the full sign-off run passes 27 checks; the
slack check fails on one shift-mode hold endpoint by 4.1 ps. That miss and
the inconclusive RTL-to-netlist step of CI's own equivalence run stand in
`signoff/pending` with their causes.

Closed: the specification, interface, design review record, bit-exact model
and its tests, the RTL of every unit with all 14 macros, the testbench (eleven
runs, all passing on the RTL and on both netlists), coverage and mutants,
constraints for both modes, the floorplan, power grid, spare cells, scan
stitching, clock tree, routing, GDS, and the own checks of the floorplan, scan
shift and four-state reset behavior.

Open: the items of `signoff/pending` (the hold miss needs a shift-mode hold
ECO on the routed database), and revision B0 (the tie rule and the overrun
flag through spare cells and metal), which has not been started; its
interface is defined in the interface specification.

The block is flat, so there is no level below it and no flat timing across a
hierarchy to report. Clock insertion delay, skew and the skew at the port
registers are measured by the sign-off command's clocks check, whose figures
are in the table above.

POINTS_PER_CYCLE = 4 is the only setting implemented; 2 and 8 stop
elaboration, so their cell counts were not measured.

RTL freeze is declared at commit b26a237, the last RTL change, made for the
sign-off RTL check. Later RTL changes need a reason from a report, a review or
a failing test, named in the commit.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesis, the
floorplan and placement stages, the floorplan and scan target check, the
equivalence of the placed netlist with the RTL, and the early sign-off run on
the placed DEF. `make` alone builds through placement and the layout picture;
`make gds` continues through the clock tree, routing and the GDS.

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
| `tools/` | tool-specific scripts and settings |
