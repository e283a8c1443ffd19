# Revision E0: C0 in a smaller outline (die at most 64,000 um2 at 1.3:1)
# E0 reads C0's sources, netlist and constraints as they are. Its own files are these stage rules, the
# floorplan, pin, density and layout scripts in e0/, and its sign-off configuration and power sources in
# signoff/; it reads the scripts of the earlier revisions but changes none.

# Leave the default goal to the Makefile
e0_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
C0 ?= $(BUILD)/c0

E0 := $(BUILD)/e0
E0_SDC := constraints/func.sdc
E0_SHIFT_SDC := constraints/shift.sdc
E0_NETLIST := $(C0)/synth/nannygai_acq.v

.PHONY: e0-metal e0-floorplan e0-place e0-cts e0-global-route e0-route e0-eco e0-gds

# Floorplan, pins, taps, grid and scan flops
# The plan is E0's own (e0/floorplan.py), computed from the die goal and C0's netlist.
$(E0)/floorplan/inputs.sha: $(E0_NETLIST) FORCE
	@$(STAMP) $@ $< e0/floorplan.py flow/floorplan.py c0/a0_pins.tcl e0/flow/floorplan.tcl flow/setup.tcl \
	    flow/pdn.tcl flow/scan_swap.tcl $(E0_SDC)

$(E0)/floorplan/floorplan.odb: $(E0)/floorplan/inputs.sha
	python3 e0/floorplan.py $(E0_NETLIST) $(E0)/floorplan/plan.tcl $(E0)/floorplan/pins.tcl > $(E0)/floorplan/plan.log \
	    || (cat $(E0)/floorplan/plan.log; exit 1)
	@grep -E "^floorplan: (die|.*utilization|the macro row)" $(E0)/floorplan/plan.log
	PLAN=$(E0)/floorplan/plan.tcl PINS=$(E0)/floorplan/pins.tcl STAGE_DIR=$(E0)/floorplan NETLIST=$(E0_NETLIST) \
	    $(LAYOUT) e0/flow/floorplan.tcl > $(E0)/floorplan/floorplan.log 2>&1 || (tail -30 $(E0)/floorplan/floorplan.log; exit 1)
	@python3 scripts/log_check.py $(E0)/floorplan/floorplan.log

e0-floorplan: $(E0)/floorplan/floorplan.odb

# Global placement, spares, scan chains and legalization
$(E0)/place/inputs.sha: $(E0)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< e0/flow/place.tcl e0/density_plan.tcl flow/setup.tcl flow/spares.tcl flow/scan_stitch.tcl $(E0_SDC)

$(E0)/place/place.odb: $(E0)/place/inputs.sha
	PLAN=$(E0)/floorplan/plan.tcl STAGE_DIR=$(E0)/place INPUT=$(E0)/floorplan/floorplan.odb \
	    $(LAYOUT) e0/flow/place.tcl > $(E0)/place/place.log 2>&1 || (tail -30 $(E0)/place/place.log; exit 1)
	@python3 scripts/log_check.py $(E0)/place/place.log
	@grep -E "^(worst slack|tns)" $(E0)/place/place.log

e0-place: $(E0)/place/place.odb

# Clock tree and repair at both corners, then hold repair in shift mode
$(E0)/cts/inputs.sha: $(E0)/place/place.odb FORCE
	@$(STAMP) $@ $< e0/flow/cts.tcl flow/shift_hold.tcl flow/setup.tcl $(E0_SDC) $(E0_SHIFT_SDC)

$(E0)/cts/cts.odb: $(E0)/cts/inputs.sha
	STAGE_DIR=$(E0)/cts INPUT=$(E0)/place/place.odb \
	    $(LAYOUT) e0/flow/cts.tcl > $(E0)/cts/cts.log 2>&1 || (tail -30 $(E0)/cts/cts.log; exit 1)
	@python3 scripts/log_check.py $(E0)/cts/cts.log
	@grep -E "^(worst slack|tns)" $(E0)/cts/cts.log | tail -3
	INPUT=$(E0)/cts/cts_func.odb OUTPUT=$(E0)/cts/cts.odb \
	    $(LAYOUT) flow/shift_hold.tcl > $(E0)/cts/shift_hold.log 2>&1 || (tail -30 $(E0)/cts/shift_hold.log; exit 1)
	@python3 scripts/log_check.py $(E0)/cts/shift_hold.log
	@grep -E "^(worst slack|tns)" $(E0)/cts/shift_hold.log | tail -3

e0-cts: $(E0)/cts/cts.odb

# Global routing
E0_GRT_SCRIPT := e0/flow/global_route.tcl
$(E0)/grt/inputs.sha: $(E0)/cts/cts.odb FORCE
	@$(STAMP) $@ $< $(E0_GRT_SCRIPT) flow/setup.tcl $(E0_SDC)

$(E0)/grt/global_route.odb: $(E0)/grt/inputs.sha
	STAGE_DIR=$(E0)/grt INPUT=$(E0)/cts/cts.odb \
	    $(LAYOUT) $(E0_GRT_SCRIPT) > $(E0)/grt/grt.log 2>&1 || (tail -30 $(E0)/grt/grt.log; exit 1)
	@python3 scripts/log_check.py $(E0)/grt/grt.log
	@grep -E "^(worst slack|tns)" $(E0)/grt/grt.log | tail -4

e0-global-route: $(E0)/grt/global_route.odb

# Detailed routing, fill and final views
$(E0)/route/inputs.sha: $(E0)/grt/global_route.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl flow/setup.tcl $(E0_SDC)

$(E0)/route/route.odb: $(E0)/route/inputs.sha
	STAGE_DIR=$(E0)/route INPUT=$(E0)/grt/global_route.odb \
	    $(LAYOUT) flow/detail_route.tcl > $(E0)/route/route.log 2>&1 || (tail -30 $(E0)/route/route.log; exit 1)
	@python3 scripts/log_check.py $(E0)/route/route.log
	@grep -E "^(worst slack|tns)" $(E0)/route/route.log | tail -3

e0-route: $(E0)/route/route.odb

# Hold ECO on the routed design, in both modes
$(E0)/eco/inputs.sha: $(E0)/route/route.odb FORCE
	@$(STAMP) $@ $< flow/eco_hold.tcl flow/setup.tcl $(E0_SDC) $(E0_SHIFT_SDC)

$(E0)/eco/eco.odb: $(E0)/eco/inputs.sha
	STAGE_DIR=$(E0)/eco INPUT=$(E0)/route/route.odb \
	    $(LAYOUT) flow/eco_hold.tcl > $(E0)/eco/eco.log 2>&1 || (tail -30 $(E0)/eco/eco.log; exit 1)
	@python3 scripts/log_check.py $(E0)/eco/eco.log
	@grep -E "^eco (func|shift) (before|after)" $(E0)/eco/eco.log

e0-eco: $(E0)/eco/eco.odb

# Metal-only ECO of eco/list_overrun.patch on the routed design, from spare cells
$(E0)/metal/inputs.sha: $(E0)/eco/eco.odb FORCE
	@$(STAMP) $@ $< flow/eco_list_overrun.tcl flow/eco_spares.tcl flow/setup.tcl $(E0_SDC) $(E0_SHIFT_SDC)

$(E0)/metal/metal.odb: $(E0)/metal/inputs.sha
	STAGE_DIR=$(E0)/metal INPUT=$(E0)/eco/eco.odb SDC=$(E0_SDC) SHIFT_SDC=$(E0_SHIFT_SDC) \
	    $(LAYOUT) flow/eco_list_overrun.tcl > $(E0)/metal/metal.log 2>&1 || (tail -30 $(E0)/metal/metal.log; exit 1)
	@python3 scripts/log_check.py $(E0)/metal/metal.log
	@grep -E "^metal (func|shift)|^metal: [0-9]+ (spare|router)" $(E0)/metal/metal.log

e0-metal: $(E0)/metal/metal.odb

# GDS and the files of sign-off
$(E0)/final/nannygai_acq.gds: $(E0)/metal/metal.odb flow/gds.py
	mkdir -p $(E0)/final
	cp $(E0)/metal/nannygai_acq.def $(E0)/metal/nannygai_acq.v $(E0)/final/
	DEF=$(E0)/final/nannygai_acq.def GDS=$@ $(PYTHON_KLAYOUT) flow/gds.py

e0-gds: $(E0)/final/nannygai_acq.gds

# Density of each floorplan region against E0's density plan, at placement (or on E0_DENSITY_DB)
.PHONY: e0-density
E0_DENSITY_DB ?= $(E0)/place/place.odb
e0-density: $(E0_DENSITY_DB)
	PLAN=$(abspath $(E0)/floorplan/plan.tcl) CHECK_DB=$(abspath $(E0_DENSITY_DB)) \
	    $(LAYOUT) e0/density.tcl > $(E0)/density.log 2>&1 || (grep -E "^(check|density)" $(E0)/density.log \
	    || tail -20 $(E0)/density.log; exit 1)
	@grep -E "^(check|density)" $(E0)/density.log

# C0's macro pins and pin registers, the nets across its channels and the cells in its regions, from which
# E0's channel widths and density plan are derived (runs/e0_floorplan.rst)
.PHONY: e0-c0-channels
E0_C0_EXTRA := "twiddle channel=177.70,38.2,187.70,202.8" "spectrum channel=212.03,2.16,220.0,240.8" \
    "code channel=257.25,2.16,277.07,86.16" "east strip=257.25,88.16,312.3,240.8" "pin strip=2.16,38.2,8.13,202.8"
E0_C0_REGIONS := "capture channel=32.49,38.2,42.49,204.8" "band=72.82,88.16,187.7,154.84" \
    "bank channel 0 north=91.54,156.84,103.54,240.84" "bank channel 0 south=91.54,2.16,103.54,86.16" \
    "bank channel 1 north=144.98,156.84,156.98,240.84" "bank channel 1 south=144.98,2.16,156.98,86.16" \
    "west mouth=66.82,88.16,72.82,154.84" "east mouth=175.7,88.16,187.7,154.84" $(E0_C0_EXTRA)
e0-c0-channels: $(C0)/final/nannygai_acq.gds
	mkdir -p $(E0)
	CHECK_DB=$(abspath $(C0)/place/place.odb) $(LAYOUT) e0/macro_pins.tcl > $(E0)/c0_macro_pins.log 2>&1 \
	    || (tail -20 $(E0)/c0_macro_pins.log; exit 1)
	@grep "^macro" $(E0)/c0_macro_pins.log
	python3 e0/channel_usage.py $(C0)/final/nannygai_acq.def $(C0)/floorplan/plan.tcl $(E0_C0_EXTRA)
	$(PYTHON_KLAYOUT) e0/channel_cells.py $(C0)/final/nannygai_acq.def $(E0_C0_REGIONS)

# Congestion map per layer from the guides of the first global route (picture and table)
.PHONY: e0-congestion
$(E0)/grt/congestion.png: $(E0)/grt/global_route.odb e0/congestion.py
	python3 e0/congestion.py $(E0)/grt/route.guide $(E0)/floorplan/plan.tcl $@ $(E0)/grt/congestion.txt

e0-congestion: $(E0)/grt/congestion.png

# Layout picture of E0 after the clock tree and global routing
.PHONY: e0-picture
$(E0)/grt/layout.png: $(E0)/grt/global_route.odb
	DEF=$(E0)/grt/global_route.def IMAGE=$(abspath $@) $(PYTHON_KLAYOUT) flow/picture.py

e0-picture: $(E0)/grt/layout.png

# Bump feed points of E0's routed grid, by A0's bump rule (a committed, generated file read only by E0's
# configuration)
.PHONY: e0-power-sources
e0-power-sources: $(E0)/final/nannygai_acq.gds
	python3 scripts/power_sources.py $(E0)/final/nannygai_acq.def signoff/nannygai_acq_e0.power.toml

# Static drop of E0's grid on its placed design, with the powers of a sign-off run of C0
# make e0-ir-trial POWER_REPORT=<sign-off out>/power/instances.tsv
.PHONY: e0-ir-trial
E0_IR_DB ?= $(E0)/place/place.odb
e0-ir-trial: $(E0_IR_DB)
	LAYOUT="$(LAYOUT)" scripts/ir_trial.sh $(E0_IR_DB) flow/pdn.tcl $(POWER_REPORT) $(E0)/ir_trial/pdn

# Equivalence of the RTL with C0's synthesized netlist and E0's placed netlist
.PHONY: e0-equivalence
e0-equivalence: $(E0)/place/place.odb
	$(EQUIVALENCE) $(E0_NETLIST) $(E0)/place/place.v $(E0)/equivalence $$(python3 scripts/design_files.py $(C0)/design.json)

# Threshold flavors of a stage's layout and the leakage that SLVT costs (E0_VT_DEF names the layout)
.PHONY: e0-vt-share
E0_VT_DEF ?= $(E0)/final/nannygai_acq.def
e0-vt-share: $(E0_VT_DEF)
	python3 scripts/vt_share.py $(E0_VT_DEF)

# Own checks of E0, with the earlier revisions' scripts and E0's targets
.PHONY: e0-check-floorplan e0-check-final e0-check-scan-enable e0-check-sram-gates e0-check-control-slack \
	e0-sram-clock-lead e0-scan-shift e0-four-state e0-signoff
E0_TARGETS ?= e0/targets.tcl
e0-check-floorplan: $(E0)/place/place.odb
	CHECK_DIR=$(abspath $(E0)/place) CHECK_TARGETS=$(abspath $(E0_TARGETS)) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(E0)/place/check_floorplan.log 2>&1 || (cat $(E0)/place/check_floorplan.log; exit 1)
	@grep -E "^check" $(E0)/place/check_floorplan.log

e0-check-final: $(E0)/metal/metal.odb
	CHECK_DIR=$(abspath $(E0)/place) CHECK_DB=$(abspath $(E0)/metal/metal.odb) CHECK_TARGETS=$(abspath $(E0_TARGETS)) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(E0)/metal/check_final.log 2>&1 || (cat $(E0)/metal/check_final.log; exit 1)
	@grep -E "^check" $(E0)/metal/check_final.log

e0-check-scan-enable: $(E0)/metal/metal.odb
	CHECK_DB=$(abspath $(E0)/metal/metal.odb) $(LAYOUT) scripts/check_scan_enable.tcl > $(E0)/metal/check_scan_enable.log 2>&1 \
	    || (grep -E "^(check|bad)" $(E0)/metal/check_scan_enable.log || tail -20 $(E0)/metal/check_scan_enable.log; exit 1)
	@grep -E "^(scan flops|check)" $(E0)/metal/check_scan_enable.log

e0-check-sram-gates: $(E0)/metal/metal.odb
	CHECK_DB=$(abspath $(E0)/metal/metal.odb) $(LAYOUT) scripts/check_sram_gates.tcl > $(E0)/check_sram_gates.log 2>&1 \
	    || (grep -E "^(check|bad|fault)" $(E0)/check_sram_gates.log || tail -20 $(E0)/check_sram_gates.log; exit 1)
	@grep -E "^check" $(E0)/check_sram_gates.log

# Setup slack into the control registers of the routed design, at least 100 ps at SS
e0-check-control-slack: $(E0)/metal/metal.odb
	CHECK_DB=$(abspath $(E0)/metal/metal.odb) FUNC_SDC=$(abspath $(E0_SDC)) \
	    $(LAYOUT) scripts/control_slack.tcl > $(E0)/metal/control_slack.log 2>&1 \
	    || (grep -E "^(check|control)" $(E0)/metal/control_slack.log || tail -20 $(E0)/metal/control_slack.log; exit 1)
	@grep -E "^(check|control)" $(E0)/metal/control_slack.log

# Clock lead of each SRAM over its pin registers, and its pins' slack, at FF and SS
e0-sram-clock-lead: $(E0)/metal/metal.odb
	for corner in fast slow; do \
	    CORNER=$$corner CHECK_DB=$(abspath $(E0)/metal/metal.odb) FUNC_SDC=$(abspath $(E0_SDC)) \
	        $(LAYOUT) scripts/sram_clock_lead.tcl > $(E0)/metal/sram_clock_lead_$$corner.log 2>&1 \
	        || { tail -20 $(E0)/metal/sram_clock_lead_$$corner.log; exit 1; }; \
	done
	@grep -h -v -E "^\[|^$$" $(E0)/metal/sram_clock_lead_fast.log | tail -20

e0-scan-shift: $(E0)/final/nannygai_acq.gds
	scripts/scan_shift.sh $(E0)/final/nannygai_acq.v $(E0)/place/scan_chains.txt $(E0)/scan

e0-four-state: $(E0)/final/nannygai_acq.gds
	$(FOUR_STATE) $(E0)/final/nannygai_acq.v $(E0)/four_state

# Sign-off of E0 with its own configuration
e0-signoff: e0-check-floorplan e0-check-final e0-density e0-check-scan-enable e0-check-sram-gates e0-check-control-slack \
	    e0-scan-shift e0-four-state e0-check-views c0-gate-bench c0-patched-synth
	signoff run signoff/nannygai_acq_e0.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(E0)/signoff/full

# Hand-off views, as C0's (views.mk), and E0's port groups and insertion against C0's
.PHONY: e0-views e0-compare-views
$(eval $(call view_rules,$(E0)/views,$(E0)/metal/metal.odb,$(E0)/metal/nannygai_acq.def,e0-check-views))
e0-views: $(foreach corner,$(VIEW_CORNERS),$(E0)/views/nannygai_acq_$(corner).lib)

$(E0)/views/mean_insertion.txt: $(E0)/views/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	$(call mean_insertion,$(E0)/views,$@)
$(E0)/views/c0_mean_insertion.txt: $(C0)/views/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	mkdir -p $(E0)/views
	$(call mean_insertion,$(C0)/views,$@)

e0-compare-views: e0-views $(E0)/views/mean_insertion.txt $(E0)/views/c0_mean_insertion.txt \
	    $(foreach corner,$(VIEW_CORNERS),$(C0)/views/nannygai_acq_$(corner).lib)
	python3 scripts/compare_revisions.py --sdc constraints/func.sdc --base-name C0 --other-outline --groups $(E0)/views/port_groups.txt \
	    --means $(E0)/views/c0_mean_insertion.txt $(E0)/views/mean_insertion.txt \
	    $(C0)/views $(E0)/views > $(E0)/views/compare_c0.log 2>&1 || { cat $(E0)/views/compare_c0.log; exit 1; }
	@cat $(E0)/views/compare_c0.log

# Worst paths of each mode and power by component, from E0's last whole sign-off run
.PHONY: e0-worst-paths e0-power-breakdown
e0-worst-paths:
	@echo "# Generated by scripts/worst_paths.py from the sign-off run in $(E0)/signoff/full (make e0-worst-paths)"
	@python3 scripts/worst_paths.py $(E0)/signoff/full/timing/func/SS/setup.rpt 5 "E0 setup, func, SS"
	@python3 scripts/worst_paths.py $(E0)/signoff/full/timing/func/FF/hold.rpt 5 "E0 hold, func, FF"
	@python3 scripts/worst_paths.py $(E0)/signoff/full/timing/shift/FF/hold.rpt 5 "E0 hold, shift, FF"

E0_RUN_NAME ?= e0-signoff
e0-power-breakdown:
	python3 scripts/power_breakdown.py $(E0)/signoff/full "$(E0_RUN_NAME) (E0)"

.DEFAULT_GOAL := $(e0_default_goal)
