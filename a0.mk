# Revision A0: the layout stages, from RTL to GDS
# The Makefile sets ROOT, BUILD, RTL, STAMP and SYNTH_FLAVORS before it reads this file.
# The release digests hold this file: later revisions get stages of their own.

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
