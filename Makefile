# Nannygai-ACQ build

include tools/tools.mk
include b0.mk
include views.mk
include tests/units/units.mk

ROOT := $(CURDIR)
BUILD := build
RTL := $(shell python3 scripts/design_files.py design.json)
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
STAMP := scripts/stamp.sh
export FLOW_HOME ?= /opt/orfs/flow
export ROOT

# Vt flavors of synthesis; the first gives flops and clock cells
SYNTH_FLAVORS := RVT LVT

.PHONY: all synth floorplan place cts global-route route gds picture check-floorplan equivalence early bench ci \
	check-final scan-shift four-state power-sources signoff clean FORCE
.DELETE_ON_ERROR:

all: gds picture

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ design.json $(RTL) flow/cells/clock_gate.v flow/cells/tie_high.v tools/synth.tcl constraints/func.sdc

$(BUILD)/synth/nannygai_acq.v: $(BUILD)/synth/inputs.sha
	@echo "synthesis: $(words $(RTL)) RTL files"
	$(SYNTHESIZE) $(ROOT) $(abspath $(BUILD)/synth) "$(SYNTH_FLAVORS)" $(RTL) > $(BUILD)/synth/synth.log 2>&1 || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/nannygai_acq.v

# Floorplan, pins, taps, grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/nannygai_acq.v FORCE
	@$(STAMP) $@ $< flow/floorplan.py flow/floorplan.tcl flow/setup.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py $(BUILD)/synth/nannygai_acq.v $(BUILD)/floorplan/plan.tcl
	PLAN=$(BUILD)/floorplan/plan.tcl STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/nannygai_acq.v \
	    $(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan/floorplan.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/floorplan/floorplan.log

floorplan: $(BUILD)/floorplan/floorplan.odb

# Global placement, spares, scan chains and legalization
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/setup.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc

$(BUILD)/place/place.odb: $(BUILD)/place/inputs.sha
	PLAN=$(BUILD)/floorplan/plan.tcl STAGE_DIR=$(BUILD)/place INPUT=$(BUILD)/floorplan/floorplan.odb \
	    $(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -30 $(BUILD)/place/place.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/place/place.log
	@grep -E "^(worst slack|tns)" $(BUILD)/place/place.log

place: $(BUILD)/place/place.odb

# Clock tree and repair at both corners
$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/shift_hold.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(BUILD)/cts INPUT=$(BUILD)/place/place.odb \
	    $(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -30 $(BUILD)/cts/cts.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/cts/cts.log
	@grep -E "^(worst slack|tns)" $(BUILD)/cts/cts.log | tail -3
	INPUT=$(BUILD)/cts/cts_func.odb OUTPUT=$(BUILD)/cts/cts.odb \
	    $(LAYOUT) flow/shift_hold.tcl > $(BUILD)/cts/shift_hold.log 2>&1 || (tail -30 $(BUILD)/cts/shift_hold.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/cts/shift_hold.log
	@grep -E "^(worst slack|tns)" $(BUILD)/cts/shift_hold.log | tail -3

cts: $(BUILD)/cts/cts.odb

# Global routing
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/cts.odb FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/setup.tcl constraints/func.sdc

$(BUILD)/grt/global_route.odb: $(BUILD)/grt/inputs.sha
	STAGE_DIR=$(BUILD)/grt INPUT=$(BUILD)/cts/cts.odb \
	    $(LAYOUT) flow/global_route.tcl > $(BUILD)/grt/grt.log 2>&1 || (tail -30 $(BUILD)/grt/grt.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/grt/grt.log
	@grep -E "^(worst slack|tns)" $(BUILD)/grt/grt.log | tail -4

global-route: $(BUILD)/grt/global_route.odb

# Detailed routing, fill and final views
$(BUILD)/route/inputs.sha: $(BUILD)/grt/global_route.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl flow/setup.tcl constraints/func.sdc

$(BUILD)/route/route.odb: $(BUILD)/route/inputs.sha
	STAGE_DIR=$(BUILD)/route INPUT=$(BUILD)/grt/global_route.odb \
	    $(LAYOUT) flow/detail_route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -30 $(BUILD)/route/route.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/route/route.log
	@grep -E "^(worst slack|tns)" $(BUILD)/route/route.log | tail -3

route: $(BUILD)/route/route.odb

# Hold ECO on the routed design, in both modes
.PHONY: eco check-tie

$(BUILD)/eco/inputs.sha: $(BUILD)/route/route.odb FORCE
	@$(STAMP) $@ $< flow/eco_hold.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	STAGE_DIR=$(BUILD)/eco INPUT=$(BUILD)/route/route.odb \
	    $(LAYOUT) flow/eco_hold.tcl > $(BUILD)/eco/eco.log 2>&1 || (tail -30 $(BUILD)/eco/eco.log; exit 1)
	@python3 scripts/log_check.py $(BUILD)/eco/eco.log
	@grep -E "^eco (func|shift) (before|after)" $(BUILD)/eco/eco.log

eco: $(BUILD)/eco/eco.odb

# GDS and the files of sign-off
$(BUILD)/final/nannygai_acq.gds: $(BUILD)/eco/eco.odb flow/gds.py
	mkdir -p $(BUILD)/final
	cp $(BUILD)/eco/nannygai_acq.def $(BUILD)/eco/nannygai_acq.v $(BUILD)/final/
	DEF=$(BUILD)/final/nannygai_acq.def GDS=$@ $(PYTHON_KLAYOUT) flow/gds.py

gds: $(BUILD)/final/nannygai_acq.gds

# Setup of the candidate list with the tie net as built and held at 0
check-tie: $(BUILD)/eco/eco.odb
	CHECK_DB=$(abspath $(BUILD)/eco/eco.odb) $(LAYOUT) scripts/tie_timing.tcl > $(BUILD)/eco/check_tie.log 2>&1 \
	    || (grep -E "^check" $(BUILD)/eco/check_tie.log || tail -20 $(BUILD)/eco/check_tie.log; exit 1)
	@grep -E "^check" $(BUILD)/eco/check_tie.log

# Scan-enable structure behind the functional false path to the SI pins
.PHONY: check-scan-enable
check-scan-enable: $(BUILD)/eco/eco.odb
	CHECK_DB=$(abspath $(BUILD)/eco/eco.odb) $(LAYOUT) scripts/check_scan_enable.tcl > $(BUILD)/eco/check_scan_enable.log 2>&1 \
	    || (grep -E "^(check|bad)" $(BUILD)/eco/check_scan_enable.log || tail -20 $(BUILD)/eco/check_scan_enable.log; exit 1)
	@grep -E "^(scan flops|check)" $(BUILD)/eco/check_scan_enable.log

# Layout picture
$(BUILD)/grt/layout.png: $(BUILD)/grt/global_route.odb
	DEF=$(BUILD)/grt/global_route.def IMAGE=$(abspath $@) $(PYTHON_KLAYOUT) flow/picture.py

picture: $(BUILD)/grt/layout.png

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/place.odb
	CHECK_DIR=$(abspath $(BUILD)/place) $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1 || (cat $(BUILD)/place/check_floorplan.log; exit 1)
	@grep -E "^check" $(BUILD)/place/check_floorplan.log

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/place/place.odb
	$(EQUIVALENCE) $(BUILD)/synth/nannygai_acq.v $(BUILD)/place/place.v $(BUILD)/equivalence $(RTL)

# Own checks of the routed design
check-final: $(BUILD)/eco/eco.odb
	CHECK_DIR=$(abspath $(BUILD)/place) CHECK_DB=$(abspath $(BUILD)/eco/eco.odb) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/eco/check_final.log 2>&1 || (cat $(BUILD)/eco/check_final.log; exit 1)
	@grep -E "^check" $(BUILD)/eco/check_final.log

scan-shift: $(BUILD)/final/nannygai_acq.gds
	scripts/scan_shift.sh $(BUILD)/final/nannygai_acq.v $(BUILD)/place/scan_chains.txt $(BUILD)/scan

four-state: $(BUILD)/final/nannygai_acq.gds
	$(FOUR_STATE) $(BUILD)/final/nannygai_acq.v $(BUILD)/four_state

# Bump feed points of the routed grid (a committed, generated file)
power-sources: $(BUILD)/final/nannygai_acq.gds
	python3 scripts/power_sources.py $(BUILD)/final/nannygai_acq.def signoff/nannygai_acq.power.toml

# Static drop of a grid variant on the routed design, with the powers of a sign-off run
# make ir-trial GRID=variant.tcl POWER_REPORT=<sign-off out>/power/instances.tsv
GRID ?= flow/pdn.tcl
.PHONY: ir-trial
ir-trial: $(BUILD)/eco/eco.odb
	LAYOUT="$(LAYOUT)" scripts/ir_trial.sh $(BUILD)/eco/eco.odb $(GRID) $(POWER_REPORT) $(BUILD)/ir_trial/$(basename $(notdir $(GRID)))

# Full sign-off and the own checks, from a clean checkout
# SIGNOFF_FLAGS passes options such as --record or --release to both sign-off runs.
SIGNOFF_FLAGS ?=
signoff: units power-sources check-floorplan check-final check-tie check-scan-enable scan-shift four-state check-views
	signoff run signoff/nannygai_acq.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) BUILD=$(BUILD) b0-signoff

# Worst paths of the last whole sign-off runs of A0 and B0
.PHONY: worst-paths
worst-paths:
	for pair in A0:$(BUILD)/signoff/full B0:$(B0)/signoff/full; do \
	    revision=$${pair%%:*}; run=$${pair#*:}; \
	    echo "# Generated by scripts/worst_paths.py from the sign-off run in $$run (make worst-paths)"; \
	    python3 scripts/worst_paths.py $$run/timing/func/SS/setup.rpt 5 "$$revision setup, func, SS" || exit 1; \
	    python3 scripts/worst_paths.py $$run/timing/func/FF/hold.rpt 5 "$$revision hold, func, FF" || exit 1; \
	    python3 scripts/worst_paths.py $$run/timing/shift/FF/hold.rpt 5 "$$revision hold, shift, FF" || exit 1; \
	done

# Sign-off checks of CI
bench:
	signoff run signoff/nannygai_acq.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/bench

early: $(BUILD)/place/place.odb
	signoff run signoff/nannygai_acq.toml -D build=$(BUILD) --early $(BUILD)/place/place.def --out $(BUILD)/signoff/early

ci: bench place check-floorplan early
	$(MAKE) equivalence

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equivalence $(BUILD)/signoff

FORCE:
