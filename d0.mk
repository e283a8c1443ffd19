# Revision D0: C0 at a core clock of 1.2288 GHz
# D0 has its own sources, constraints, synthesis script, stages and build folder; it reads the scripts of the
# earlier revisions but changes none.

# Leave the default goal to the Makefile
d0_default_goal := $(.DEFAULT_GOAL)

include tools/d0.mk

BUILD ?= build
B0 ?= $(BUILD)/b0
C0 ?= $(BUILD)/c0

D0 := $(BUILD)/d0
D0_RTL_DIR ?= d0/rtl
D0_RTL := $(sort $(wildcard $(D0_RTL_DIR)/*.sv))
D0_SDC := d0/constraints/func.sdc
D0_SHIFT_SDC := d0/constraints/shift.sdc
D0_SYNTH_FLAVORS ?= $(SYNTH_FLAVORS)

.PHONY: d0-metal d0-sources d0-bench d0-synth d0-floorplan d0-place d0-cts d0-global-route d0-route d0-eco d0-gds

# C0's sources, with D0's RTL files in place of those of the same name and D0's design file
$(D0)/inputs.sha: $(C0)/src/design.json d0/design.json FORCE
	@$(STAMP) $@ $(C0)/src/design.json d0/design.json $(D0_RTL)

$(D0)/src/design.json: $(D0)/inputs.sha
	rm -rf $(D0)/src
	mkdir -p $(D0)/src
	cp -r $(C0)/src/rtl $(C0)/src/tb $(D0)/src/
	cp d0/design.json $(D0)/src/design.json
	$(if $(D0_RTL),cp $(D0_RTL) $(D0)/src/rtl/)

$(D0)/design.json: $(D0)/src/design.json scripts/b0_sources.py
	python3 scripts/b0_sources.py $(D0)/src/design.json $(D0)/src $@

d0-sources: $(D0)/design.json

# Locked testbench on D0's sources at D0's period
d0-bench: $(D0)/design.json
	signoff run signoff/nannygai_acq_d0.toml -D build=$(BUILD) --only design,bench -j 6 --out $(D0)/signoff/bench

# Synthesis of the D0 sources under D0's constraints
$(D0)/synth/inputs.sha: $(D0)/design.json FORCE
	@$(STAMP) $@ $(D0)/design.json $$(python3 scripts/design_files.py $(D0)/design.json) \
	    flow/cells/clock_gate.v flow/cells/tie_high.v flow/cells/tie_low.v tools/d0_synth.tcl $(D0_SDC)

$(D0)/synth/nannygai_acq.v: $(D0)/synth/inputs.sha
	@echo "synthesis of revision D0: $$(python3 scripts/design_files.py $(D0)/design.json | wc -w) RTL files"
	$(D0_SYNTHESIZE) $(ROOT) $(abspath $(D0)/synth) "$(D0_SYNTH_FLAVORS)" $$(python3 scripts/design_files.py $(D0)/design.json) \
	    > $(D0)/synth/synth.log 2>&1 || (tail -30 $(D0)/synth/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(D0)/synth/synth.log || true

d0-synth: $(D0)/synth/nannygai_acq.v

# D0's RTL: the placed sources with eco/list_overrun.patch (b0.mk)
.PHONY: d0-patched d0-patched-synth
$(eval $(call patched_rules,$(D0),$(D0_SYNTHESIZE),$$(D0_SYNTH_FLAVORS),tools/d0_synth.tcl $(D0_SDC)))
d0-patched: $(D0)/patched/design.json
d0-patched-synth: $(D0)/patched/synth/nannygai_acq.v

# Floorplan, pins, taps, grid and scan flops
# The plan is A0's, computed from A0's netlist, so that D0 keeps A0's outline, macros and pins.
$(D0)/floorplan/inputs.sha: $(D0)/synth/nannygai_acq.v $(BUILD)/synth/nannygai_acq.v FORCE
	@$(STAMP) $@ $< $(BUILD)/synth/nannygai_acq.v flow/floorplan.py d0/flow/floorplan.tcl c0/a0_pins.tcl flow/setup.tcl \
	    flow/pdn.tcl flow/scan_swap.tcl $(D0_SDC)

$(D0)/floorplan/floorplan.odb: $(D0)/floorplan/inputs.sha
	python3 flow/floorplan.py $(BUILD)/synth/nannygai_acq.v $(D0)/floorplan/plan.tcl
	PLAN=$(D0)/floorplan/plan.tcl STAGE_DIR=$(D0)/floorplan NETLIST=$(D0)/synth/nannygai_acq.v \
	    $(LAYOUT) d0/flow/floorplan.tcl > $(D0)/floorplan/floorplan.log 2>&1 || (tail -30 $(D0)/floorplan/floorplan.log; exit 1)
	@python3 scripts/log_check.py $(D0)/floorplan/floorplan.log

d0-floorplan: $(D0)/floorplan/floorplan.odb

# Global placement, spares, scan chains and legalization
$(D0)/place/inputs.sha: $(D0)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< d0/flow/place.tcl flow/setup.tcl flow/spares.tcl flow/scan_stitch.tcl $(D0_SDC)

$(D0)/place/place.odb: $(D0)/place/inputs.sha
	PLAN=$(D0)/floorplan/plan.tcl STAGE_DIR=$(D0)/place INPUT=$(D0)/floorplan/floorplan.odb \
	    $(LAYOUT) d0/flow/place.tcl > $(D0)/place/place.log 2>&1 || (tail -30 $(D0)/place/place.log; exit 1)
	@python3 scripts/log_check.py $(D0)/place/place.log
	@grep -E "^(worst slack|tns)" $(D0)/place/place.log

d0-place: $(D0)/place/place.odb

# Clock tree and repair at both corners
$(D0)/cts/inputs.sha: $(D0)/place/place.odb FORCE
	@$(STAMP) $@ $< d0/flow/cts.tcl d0/flow/shift_hold.tcl flow/setup.tcl $(D0_SDC) $(D0_SHIFT_SDC)

$(D0)/cts/cts.odb: $(D0)/cts/inputs.sha
	STAGE_DIR=$(D0)/cts INPUT=$(D0)/place/place.odb \
	    $(LAYOUT) d0/flow/cts.tcl > $(D0)/cts/cts.log 2>&1 || (tail -30 $(D0)/cts/cts.log; exit 1)
	@python3 scripts/log_check.py $(D0)/cts/cts.log
	@grep -E "^(worst slack|tns)" $(D0)/cts/cts.log | tail -3
	INPUT=$(D0)/cts/cts_func.odb OUTPUT=$(D0)/cts/cts.odb \
	    $(LAYOUT) d0/flow/shift_hold.tcl > $(D0)/cts/shift_hold.log 2>&1 || (tail -30 $(D0)/cts/shift_hold.log; exit 1)
	@python3 scripts/log_check.py $(D0)/cts/shift_hold.log
	@grep -E "^(worst slack|tns)" $(D0)/cts/shift_hold.log | tail -3

d0-cts: $(D0)/cts/cts.odb

# Global routing
$(D0)/grt/inputs.sha: $(D0)/cts/cts.odb FORCE
	@$(STAMP) $@ $< d0/flow/global_route.tcl flow/setup.tcl $(D0_SDC)

$(D0)/grt/global_route.odb: $(D0)/grt/inputs.sha
	STAGE_DIR=$(D0)/grt INPUT=$(D0)/cts/cts.odb \
	    $(LAYOUT) d0/flow/global_route.tcl > $(D0)/grt/grt.log 2>&1 || (tail -30 $(D0)/grt/grt.log; exit 1)
	@python3 scripts/log_check.py $(D0)/grt/grt.log
	@grep -E "^(worst slack|tns)" $(D0)/grt/grt.log | tail -4

d0-global-route: $(D0)/grt/global_route.odb

# Detailed routing, fill and final views
$(D0)/route/inputs.sha: $(D0)/grt/global_route.odb FORCE
	@$(STAMP) $@ $< d0/flow/detail_route.tcl flow/setup.tcl $(D0_SDC)

$(D0)/route/route.odb: $(D0)/route/inputs.sha
	STAGE_DIR=$(D0)/route INPUT=$(D0)/grt/global_route.odb \
	    $(LAYOUT) d0/flow/detail_route.tcl > $(D0)/route/route.log 2>&1 || (tail -30 $(D0)/route/route.log; exit 1)
	@python3 scripts/log_check.py $(D0)/route/route.log
	@grep -E "^(worst slack|tns)" $(D0)/route/route.log | tail -3

d0-route: $(D0)/route/route.odb

# Hold ECO on the routed design, in both modes
$(D0)/eco/inputs.sha: $(D0)/route/route.odb FORCE
	@$(STAMP) $@ $< d0/flow/eco_hold.tcl flow/setup.tcl $(D0_SDC) $(D0_SHIFT_SDC)

$(D0)/eco/eco.odb: $(D0)/eco/inputs.sha
	STAGE_DIR=$(D0)/eco INPUT=$(D0)/route/route.odb \
	    $(LAYOUT) d0/flow/eco_hold.tcl > $(D0)/eco/eco.log 2>&1 || (tail -30 $(D0)/eco/eco.log; exit 1)
	@python3 scripts/log_check.py $(D0)/eco/eco.log
	@grep -E "^eco (func|shift) (before|after)" $(D0)/eco/eco.log

d0-eco: $(D0)/eco/eco.odb

# Metal-only ECO of eco/list_overrun.patch on the routed design, from spare cells
$(D0)/metal/inputs.sha: $(D0)/eco/eco.odb FORCE
	@$(STAMP) $@ $< flow/eco_list_overrun.tcl flow/eco_spares.tcl flow/setup.tcl $(D0_SDC) $(D0_SHIFT_SDC)

$(D0)/metal/metal.odb: $(D0)/metal/inputs.sha
	STAGE_DIR=$(D0)/metal INPUT=$(D0)/eco/eco.odb SDC=$(D0_SDC) SHIFT_SDC=$(D0_SHIFT_SDC) \
	    $(LAYOUT) flow/eco_list_overrun.tcl > $(D0)/metal/metal.log 2>&1 || (tail -30 $(D0)/metal/metal.log; exit 1)
	@python3 scripts/log_check.py $(D0)/metal/metal.log
	@grep -E "^metal (func|shift)|^metal: [0-9]+ (spare|router)" $(D0)/metal/metal.log

d0-metal: $(D0)/metal/metal.odb

# GDS and the files of sign-off
$(D0)/final/nannygai_acq.gds: $(D0)/metal/metal.odb flow/gds.py
	mkdir -p $(D0)/final
	cp $(D0)/metal/nannygai_acq.def $(D0)/metal/nannygai_acq.v $(D0)/final/
	DEF=$(D0)/final/nannygai_acq.def GDS=$@ $(PYTHON_KLAYOUT) flow/gds.py

d0-gds: $(D0)/final/nannygai_acq.gds

# Equivalence of the RTL with the synthesized and the placed netlist
.PHONY: d0-equivalence
d0-equivalence: $(D0)/place/place.odb
	$(EQUIVALENCE) $(D0)/synth/nannygai_acq.v $(D0)/place/place.v $(D0)/equivalence \
	    $$(python3 scripts/design_files.py $(D0)/design.json)

# Setup endpoints of the placed design under D0_ENDPOINT_BOUND, by unit and by start and end register
# group, and the cell density of the datapath band against its 50% plan
.PHONY: d0-endpoints d0-band-density
D0_ENDPOINT_BOUND ?= 0
d0-endpoints: $(D0)/place/place.odb
	CHECK_DB=$(abspath $(D0)/place/place.odb) CHECK_SDC=$(abspath $(D0_SDC)) CHECK_OUT=$(abspath $(D0)/place/endpoints.tsv) \
	    SLACK_BOUND=$(D0_ENDPOINT_BOUND) $(LAYOUT) scripts/failing_endpoints.tcl > $(D0)/place/endpoints.log 2>&1 \
	    || (tail -20 $(D0)/place/endpoints.log; exit 1)
	@grep -E "^(failing|worst slack|tns)" $(D0)/place/endpoints.log
	python3 scripts/slack_by_unit.py $(D0)/place/endpoints.tsv $(D0_ENDPOINT_BOUND)

d0-band-density: $(D0)/place/place.odb
	PLAN=$(abspath $(D0)/floorplan/plan.tcl) CHECK_DB=$(abspath $(D0)/place/place.odb) \
	    $(LAYOUT) scripts/band_density.tcl > $(D0)/place/band_density.log 2>&1 || (grep -E "^check" $(D0)/place/band_density.log \
	    || tail -20 $(D0)/place/band_density.log; exit 1)
	@grep -E "^(check|channel|capture)" $(D0)/place/band_density.log

# Threshold flavors of a stage's layout and the leakage that SLVT costs (D0_VT_DEF names the layout)
.PHONY: d0-vt-share
D0_VT_DEF ?= $(D0)/final/nannygai_acq.def
d0-vt-share: $(D0_VT_DEF)
	python3 scripts/vt_share.py $(D0_VT_DEF)

# Own checks of D0, with A0's and C0's scripts
.PHONY: d0-check-floorplan d0-check-final d0-check-scan-enable d0-check-sram-gates d0-scan-shift d0-four-state d0-signoff
d0-check-floorplan: $(D0)/place/place.odb d0-band-density
	CHECK_DIR=$(abspath $(D0)/place) $(LAYOUT) scripts/check_floorplan.tcl > $(D0)/place/check_floorplan.log 2>&1 \
	    || (cat $(D0)/place/check_floorplan.log; exit 1)
	@grep -E "^check" $(D0)/place/check_floorplan.log

d0-check-final: $(D0)/metal/metal.odb
	CHECK_DIR=$(abspath $(D0)/place) CHECK_DB=$(abspath $(D0)/metal/metal.odb) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(D0)/metal/check_final.log 2>&1 || (cat $(D0)/metal/check_final.log; exit 1)
	@grep -E "^check" $(D0)/metal/check_final.log

d0-check-scan-enable: $(D0)/metal/metal.odb
	CHECK_DB=$(abspath $(D0)/metal/metal.odb) $(LAYOUT) scripts/check_scan_enable.tcl > $(D0)/metal/check_scan_enable.log 2>&1 \
	    || (grep -E "^(check|bad)" $(D0)/metal/check_scan_enable.log || tail -20 $(D0)/metal/check_scan_enable.log; exit 1)
	@grep -E "^(scan flops|check)" $(D0)/metal/check_scan_enable.log

d0-check-sram-gates: $(D0)/metal/metal.odb
	CHECK_DB=$(abspath $(D0)/metal/metal.odb) $(LAYOUT) scripts/check_sram_gates.tcl > $(D0)/check_sram_gates.log 2>&1 \
	    || (grep -E "^(check|bad|fault)" $(D0)/check_sram_gates.log || tail -20 $(D0)/check_sram_gates.log; exit 1)
	@grep -E "^check" $(D0)/check_sram_gates.log

# Setup slack into the control registers of the routed design, at least 100 ps at SS
.PHONY: d0-check-control-slack d0-sram-clock-lead
d0-check-control-slack: $(D0)/metal/metal.odb
	CHECK_DB=$(abspath $(D0)/metal/metal.odb) FUNC_SDC=$(abspath $(D0_SDC)) \
	    $(LAYOUT) scripts/control_slack.tcl > $(D0)/metal/control_slack.log 2>&1 \
	    || (grep -E "^(check|control)" $(D0)/metal/control_slack.log || tail -20 $(D0)/metal/control_slack.log; exit 1)
	@grep -E "^(check|control)" $(D0)/metal/control_slack.log

# Clock lead of each SRAM over its pin registers, and its pins' slack, at FF and SS (an analysis, as for C0)
d0-sram-clock-lead: $(D0)/metal/metal.odb
	for corner in fast slow; do \
	    CORNER=$$corner CHECK_DB=$(abspath $(D0)/metal/metal.odb) FUNC_SDC=$(abspath $(D0_SDC)) \
	        $(LAYOUT) scripts/sram_clock_lead.tcl > $(D0)/metal/sram_clock_lead_$$corner.log 2>&1 \
	        || { tail -20 $(D0)/metal/sram_clock_lead_$$corner.log; exit 1; }; \
	done
	@grep -h -v -E "^\[|^$$" $(D0)/metal/sram_clock_lead_fast.log | tail -20

d0-scan-shift: $(D0)/final/nannygai_acq.gds
	scripts/scan_shift.sh $(D0)/final/nannygai_acq.v $(D0)/place/scan_chains.txt $(D0)/scan

d0-four-state: $(D0)/final/nannygai_acq.gds
	$(FOUR_STATE) $(D0)/final/nannygai_acq.v $(D0)/four_state

# Sign-off of D0 with its own configuration
d0-signoff: d0-check-floorplan d0-check-final d0-check-scan-enable d0-check-sram-gates d0-check-control-slack \
	    d0-scan-shift d0-four-state d0-check-views c0-gate-bench d0-patched-synth
	signoff run signoff/nannygai_acq_d0.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(D0)/signoff/full

# Hand-off views, as A0's (views.mk) with D0's constraints and view script
.PHONY: d0-views d0-check-views d0-compare-views
D0_VIEWS := $(D0)/views
$(D0_VIEWS)/inputs.sha: $(D0)/metal/metal.odb FORCE
	@$(STAMP) $@ $(D0)/metal/metal.odb d0/flow/views.tcl flow/setup.tcl $(D0_SDC) $(D0_SHIFT_SDC)

$(D0_VIEWS)/nannygai_acq.spef: $(D0_VIEWS)/inputs.sha
	mkdir -p $(D0_VIEWS)/run
	VIEWS=$(abspath $(D0_VIEWS)) VIEW=layout INPUT=$(abspath $(D0)/metal/metal.odb) \
	    $(LAYOUT) d0/flow/views.tcl > $(D0_VIEWS)/run/layout.log 2>&1 || (tail -30 $(D0_VIEWS)/run/layout.log; exit 1)
	@python3 scripts/log_check.py $(D0_VIEWS)/run/layout.log

$(D0_VIEWS)/run/model.sdc: $(D0_VIEWS)/inputs.sha
	mkdir -p $(D0_VIEWS)/run
	grep -v set_driving_cell $(D0_SDC) > $@

# Timing model of one corner, each in a session of its own
$(D0_VIEWS)/nannygai_acq_%.lib: $(D0_VIEWS)/nannygai_acq.spef $(D0_VIEWS)/run/model.sdc
	VIEWS=$(abspath $(D0_VIEWS)) VIEW=$* INPUT=$(abspath $(D0)/metal/metal.odb) MODEL_SDC=$(abspath $(D0_VIEWS))/run/model.sdc \
	    $(LAYOUT) d0/flow/views.tcl > $(D0_VIEWS)/run/$*.log 2>&1 || (tail -30 $(D0_VIEWS)/run/$*.log; exit 1)
	@python3 scripts/log_check.py $(D0_VIEWS)/run/$*.log

d0-views: $(foreach corner,$(VIEW_CORNERS),$(D0_VIEWS)/nannygai_acq_$(corner).lib)

# Flat port timing at each corner against the models, and the abstract's pins against the DEF
d0-check-views: d0-views
	mkdir -p $(D0_VIEWS)/check
	for corner in $(VIEW_CORNERS); do \
	    echo "check views: flat timing at $$corner"; \
	    FUNC_SDC=$(abspath $(D0_SDC)) CHECK_CORNER=$$corner CHECK_DB=$(abspath $(D0)/metal/metal.odb) \
	        CHECK_TABLE=$(abspath $(D0_VIEWS))/check/$$corner.txt \
	        $(LAYOUT) scripts/check_views.tcl > $(D0_VIEWS)/check/$$corner.log 2>&1 \
	        || { tail -20 $(D0_VIEWS)/check/$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --lef $(D0_VIEWS)/nannygai_acq.lef --def $(D0)/metal/nannygai_acq.def --sdc $(D0_SDC) \
	    --tolerance $(VIEW_TOLERANCE) $(foreach corner,$(VIEW_CORNERS),$(corner):$(D0_VIEWS)/nannygai_acq_$(corner).lib:$(D0_VIEWS)/check/$(corner).txt) \
	    > $(D0_VIEWS)/check/check_views.log 2>&1 || { cat $(D0_VIEWS)/check/check_views.log; exit 1; }
	@cat $(D0_VIEWS)/check/check_views.log

# Outline and pins against A0's, and every port group against C0's
# D0's mean insertion is printed, not judged: the chip is timed anew at D0's clock with D0's views. The group
# table (runs/d0_port_groups.txt) gives each group's worst arc at each corner against C0's.
D0_A0_VIEWS ?= $(BUILD)/views
D0_C0_VIEWS ?= $(C0)/views
define d0_mean_insertion
	rm -f $(2).tmp
	for corner in $(VIEW_CORNERS); do \
	    FUNC_SDC=$(abspath $(3)) VIEWS=$(abspath $(1)) CORNER=$$corner $(LAYOUT) scripts/mean_insertion.tcl > $(2).$$corner.log 2>&1 \
	        || { tail -20 $(2).$$corner.log; exit 1; }; \
	    grep "^mean insertion" $(2).$$corner.log >> $(2).tmp; \
	done
	mv $(2).tmp $(2)
endef
$(D0_VIEWS)/mean_insertion.txt: $(D0_VIEWS)/nannygai_acq.spef scripts/mean_insertion.tcl $(D0_SDC)
	$(call d0_mean_insertion,$(D0_VIEWS),$@,$(D0_SDC))
$(D0_VIEWS)/c0_mean_insertion.txt: $(D0_C0_VIEWS)/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	mkdir -p $(D0_VIEWS)
	$(call d0_mean_insertion,$(D0_C0_VIEWS),$@,constraints/func.sdc)
$(D0_VIEWS)/a0_mean_insertion.txt: $(D0_A0_VIEWS)/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	mkdir -p $(D0_VIEWS)
	$(call d0_mean_insertion,$(D0_A0_VIEWS),$@,constraints/func.sdc)

d0-compare-views: d0-views $(D0_VIEWS)/mean_insertion.txt $(D0_VIEWS)/a0_mean_insertion.txt $(D0_VIEWS)/c0_mean_insertion.txt \
	    $(foreach corner,$(VIEW_CORNERS),$(D0_A0_VIEWS)/nannygai_acq_$(corner).lib $(D0_C0_VIEWS)/nannygai_acq_$(corner).lib)
	python3 scripts/compare_revisions.py --sdc $(D0_SDC) --means $(D0_VIEWS)/a0_mean_insertion.txt $(D0_VIEWS)/mean_insertion.txt \
	    $(D0_A0_VIEWS) $(D0_VIEWS) > $(D0_VIEWS)/compare_a0.log 2>&1 || { cat $(D0_VIEWS)/compare_a0.log; exit 1; }
	@cat $(D0_VIEWS)/compare_a0.log
	python3 scripts/compare_revisions.py --sdc $(D0_SDC) --base-name C0 --groups $(D0_VIEWS)/port_groups.txt \
	    --means $(D0_VIEWS)/c0_mean_insertion.txt $(D0_VIEWS)/mean_insertion.txt \
	    $(D0_C0_VIEWS) $(D0_VIEWS) > $(D0_VIEWS)/compare_c0.log 2>&1 || { cat $(D0_VIEWS)/compare_c0.log; exit 1; }
	@cat $(D0_VIEWS)/compare_c0.log

# Layout picture of D0 after the clock tree and global routing
.PHONY: d0-picture
$(D0)/grt/layout.png: $(D0)/grt/global_route.odb
	DEF=$(D0)/grt/global_route.def IMAGE=$(abspath $@) $(PYTHON_KLAYOUT) flow/picture.py

d0-picture: $(D0)/grt/layout.png

# Worst paths of each mode from D0's last whole sign-off run (runs/worst_paths_d0.txt is a copy)
.PHONY: d0-worst-paths d0-power-breakdown
d0-worst-paths:
	@echo "# Generated by scripts/worst_paths.py from the sign-off run in $(D0)/signoff/full (make d0-worst-paths)"
	@python3 scripts/worst_paths.py $(D0)/signoff/full/timing/func/SS/setup.rpt 5 "D0 setup, func, SS"
	@python3 scripts/worst_paths.py $(D0)/signoff/full/timing/func/FF/hold.rpt 5 "D0 hold, func, FF"
	@python3 scripts/worst_paths.py $(D0)/signoff/full/timing/shift/FF/hold.rpt 5 "D0 hold, shift, FF"

# Power of D0's last whole sign-off run by unit, kind of cell and SRAM (runs/d0_power.rst takes it)
d0-power-breakdown:
	python3 scripts/power_breakdown.py $(D0)/signoff/full "$(D0_RUN_NAME) (D0)"
D0_RUN_NAME ?= d0-signoff

.DEFAULT_GOAL := $(d0_default_goal)
