# Revision C0: B0's function as ordinary logic, with the SRAM clocks gated
# C0 has its own sources, stages and build folder; it reads A0's and B0's scripts but changes none.

# Leave the default goal to the Makefile
c0_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
B0 ?= $(BUILD)/b0

C0 := $(BUILD)/c0
C0_RTL := $(sort $(wildcard c0/rtl/*.sv))

.PHONY: c0-metal c0-sources c0-synth c0-floorplan c0-place c0-cts c0-global-route c0-route c0-eco c0-gds

# B0's sources, with C0's RTL files in place of those of the same name
$(C0)/inputs.sha: $(B0)/src/design.json FORCE
	@$(STAMP) $@ $(B0)/src/design.json $(C0_RTL)

$(C0)/src/design.json: $(C0)/inputs.sha
	rm -rf $(C0)/src
	mkdir -p $(C0)/src
	cp -r $(B0)/src/rtl $(B0)/src/tb $(B0)/src/design.json $(C0)/src/
	cp $(C0_RTL) $(C0)/src/rtl/

$(C0)/design.json: $(C0)/src/design.json scripts/b0_sources.py
	python3 scripts/b0_sources.py $(C0)/src/design.json $(C0)/src $@

c0-sources: $(C0)/design.json

# Synthesis of the C0 sources, as for A0
$(C0)/synth/inputs.sha: $(C0)/design.json FORCE
	@$(STAMP) $@ $(C0)/design.json $$(python3 scripts/design_files.py $(C0)/design.json) \
	    flow/cells/clock_gate.v flow/cells/tie_high.v flow/cells/tie_low.v tools/synth.tcl constraints/func.sdc

$(C0)/synth/nannygai_acq.v: $(C0)/synth/inputs.sha
	@echo "synthesis of revision C0: $$(python3 scripts/design_files.py $(C0)/design.json | wc -w) RTL files"
	$(SYNTHESIZE) $(ROOT) $(abspath $(C0)/synth) "$(SYNTH_FLAVORS)" $$(python3 scripts/design_files.py $(C0)/design.json) \
	    > $(C0)/synth/synth.log 2>&1 || (tail -30 $(C0)/synth/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(C0)/synth/synth.log || true

c0-synth: $(C0)/synth/nannygai_acq.v

# C0's RTL: the placed sources with eco/list_overrun.patch (b0.mk)
.PHONY: c0-patched c0-patched-synth
$(eval $(call patched_rules,$(C0),$(SYNTHESIZE),$$(SYNTH_FLAVORS),tools/synth.tcl constraints/func.sdc))
c0-patched: $(C0)/patched/design.json
c0-patched-synth: $(C0)/patched/synth/nannygai_acq.v

# Floorplan, pins, taps, grid and scan flops
# The plan is A0's, computed from A0's netlist, so that C0 keeps A0's outline, macros and pins.
$(C0)/floorplan/inputs.sha: $(C0)/synth/nannygai_acq.v $(BUILD)/synth/nannygai_acq.v FORCE
	@$(STAMP) $@ $< $(BUILD)/synth/nannygai_acq.v flow/floorplan.py c0/flow/floorplan.tcl c0/a0_pins.tcl flow/setup.tcl flow/pdn.tcl flow/scan_swap.tcl constraints/func.sdc

$(C0)/floorplan/floorplan.odb: $(C0)/floorplan/inputs.sha
	python3 flow/floorplan.py $(BUILD)/synth/nannygai_acq.v $(C0)/floorplan/plan.tcl
	PLAN=$(C0)/floorplan/plan.tcl STAGE_DIR=$(C0)/floorplan NETLIST=$(C0)/synth/nannygai_acq.v \
	    $(LAYOUT) c0/flow/floorplan.tcl > $(C0)/floorplan/floorplan.log 2>&1 || (tail -30 $(C0)/floorplan/floorplan.log; exit 1)
	@python3 scripts/log_check.py $(C0)/floorplan/floorplan.log

c0-floorplan: $(C0)/floorplan/floorplan.odb

# Global placement, spares, scan chains and legalization
$(C0)/place/inputs.sha: $(C0)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< c0/flow/place.tcl flow/setup.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc

$(C0)/place/place.odb: $(C0)/place/inputs.sha
	PLAN=$(C0)/floorplan/plan.tcl STAGE_DIR=$(C0)/place INPUT=$(C0)/floorplan/floorplan.odb \
	    $(LAYOUT) c0/flow/place.tcl > $(C0)/place/place.log 2>&1 || (tail -30 $(C0)/place/place.log; exit 1)
	@python3 scripts/log_check.py $(C0)/place/place.log
	@grep -E "^(worst slack|tns)" $(C0)/place/place.log

c0-place: $(C0)/place/place.odb

# Clock tree and repair at both corners
$(C0)/cts/inputs.sha: $(C0)/place/place.odb FORCE
	@$(STAMP) $@ $< c0/flow/cts.tcl flow/shift_hold.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(C0)/cts/cts.odb: $(C0)/cts/inputs.sha
	STAGE_DIR=$(C0)/cts INPUT=$(C0)/place/place.odb \
	    $(LAYOUT) c0/flow/cts.tcl > $(C0)/cts/cts.log 2>&1 || (tail -30 $(C0)/cts/cts.log; exit 1)
	@python3 scripts/log_check.py $(C0)/cts/cts.log
	@grep -E "^(worst slack|tns)" $(C0)/cts/cts.log | tail -3
	INPUT=$(C0)/cts/cts_func.odb OUTPUT=$(C0)/cts/cts.odb \
	    $(LAYOUT) flow/shift_hold.tcl > $(C0)/cts/shift_hold.log 2>&1 || (tail -30 $(C0)/cts/shift_hold.log; exit 1)
	@python3 scripts/log_check.py $(C0)/cts/shift_hold.log
	@grep -E "^(worst slack|tns)" $(C0)/cts/shift_hold.log | tail -3

c0-cts: $(C0)/cts/cts.odb

# Global routing
$(C0)/grt/inputs.sha: $(C0)/cts/cts.odb FORCE
	@$(STAMP) $@ $< c0/flow/global_route.tcl flow/setup.tcl constraints/func.sdc

$(C0)/grt/global_route.odb: $(C0)/grt/inputs.sha
	STAGE_DIR=$(C0)/grt INPUT=$(C0)/cts/cts.odb \
	    $(LAYOUT) c0/flow/global_route.tcl > $(C0)/grt/grt.log 2>&1 || (tail -30 $(C0)/grt/grt.log; exit 1)
	@python3 scripts/log_check.py $(C0)/grt/grt.log
	@grep -E "^(worst slack|tns)" $(C0)/grt/grt.log | tail -4

c0-global-route: $(C0)/grt/global_route.odb

# Detailed routing, fill and final views
$(C0)/route/inputs.sha: $(C0)/grt/global_route.odb FORCE
	@$(STAMP) $@ $< flow/detail_route.tcl flow/setup.tcl constraints/func.sdc

$(C0)/route/route.odb: $(C0)/route/inputs.sha
	STAGE_DIR=$(C0)/route INPUT=$(C0)/grt/global_route.odb \
	    $(LAYOUT) flow/detail_route.tcl > $(C0)/route/route.log 2>&1 || (tail -30 $(C0)/route/route.log; exit 1)
	@python3 scripts/log_check.py $(C0)/route/route.log
	@grep -E "^(worst slack|tns)" $(C0)/route/route.log | tail -3

c0-route: $(C0)/route/route.odb

# Hold ECO on the routed design, in both modes

$(C0)/eco/inputs.sha: $(C0)/route/route.odb FORCE
	@$(STAMP) $@ $< flow/eco_hold.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(C0)/eco/eco.odb: $(C0)/eco/inputs.sha
	STAGE_DIR=$(C0)/eco INPUT=$(C0)/route/route.odb \
	    $(LAYOUT) flow/eco_hold.tcl > $(C0)/eco/eco.log 2>&1 || (tail -30 $(C0)/eco/eco.log; exit 1)
	@python3 scripts/log_check.py $(C0)/eco/eco.log
	@grep -E "^eco (func|shift) (before|after)" $(C0)/eco/eco.log

c0-eco: $(C0)/eco/eco.odb

# Metal-only ECO of eco/list_overrun.patch on the routed design, from spare cells
$(C0)/metal/inputs.sha: $(C0)/eco/eco.odb FORCE
	@$(STAMP) $@ $< flow/eco_list_overrun.tcl flow/eco_spares.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(C0)/metal/metal.odb: $(C0)/metal/inputs.sha
	STAGE_DIR=$(C0)/metal INPUT=$(C0)/eco/eco.odb SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc \
	    $(LAYOUT) flow/eco_list_overrun.tcl > $(C0)/metal/metal.log 2>&1 || (tail -30 $(C0)/metal/metal.log; exit 1)
	@python3 scripts/log_check.py $(C0)/metal/metal.log
	@grep -E "^metal (func|shift)|^metal: [0-9]+ (spare|router)" $(C0)/metal/metal.log

c0-metal: $(C0)/metal/metal.odb

# GDS and the files of sign-off
$(C0)/final/nannygai_acq.gds: $(C0)/metal/metal.odb flow/gds.py
	mkdir -p $(C0)/final
	cp $(C0)/metal/nannygai_acq.def $(C0)/metal/nannygai_acq.v $(C0)/final/
	DEF=$(C0)/final/nannygai_acq.def GDS=$@ $(PYTHON_KLAYOUT) flow/gds.py

c0-gds: $(C0)/final/nannygai_acq.gds

# SRAM clock gates of the routed design (or of the database that C0_GATE_DB names)
.PHONY: c0-check-sram-gates
C0_GATE_DB ?= $(C0)/metal/metal.odb
c0-check-sram-gates: $(C0_GATE_DB)
	CHECK_DB=$(abspath $(C0_GATE_DB)) $(LAYOUT) scripts/check_sram_gates.tcl > $(C0)/check_sram_gates.log 2>&1 \
	    || (grep -E "^(check|bad|fault)" $(C0)/check_sram_gates.log || tail -20 $(C0)/check_sram_gates.log; exit 1)
	@grep -E "^check" $(C0)/check_sram_gates.log

# Hand-off views, as for A0 and B0 (views.mk), and their drop-in comparison with A0's
# C0 replaces A0 in the chip's slot: its outline and pins must be A0's, and its mean clock insertion within
# C0_INSERTION_TOLERANCE of A0's at each corner, since the port budgets count from it and the chip's tree is
# balanced to A0's (c0-compare-views). c0-compare-arcs also holds the models' clock tree paths to A0's within
# that tolerance and each port arc to at most C0_ARC_TOLERANCE worse than A0's; C0 does not meet it
# (runs/c0_drop_in.rst). doc/integration.rst gives the reasons for both figures.
.PHONY: c0-views c0-compare-views c0-compare-arcs
C0_INSERTION_TOLERANCE := 15
C0_ARC_TOLERANCE := 15
C0_BASE_VIEWS ?= $(BUILD)/views
$(eval $(call view_rules,$(C0)/views,$(C0)/metal/metal.odb,$(C0)/metal/nannygai_acq.def,c0-check-views))
c0-views: $(foreach corner,$(VIEW_CORNERS),$(C0)/views/nannygai_acq_$(corner).lib)

# Mean clock insertion of a folder of views at each corner, each in a session of its own
define mean_insertion
	rm -f $(2).tmp
	for corner in $(VIEW_CORNERS); do \
	    VIEWS=$(abspath $(1)) CORNER=$$corner $(LAYOUT) scripts/mean_insertion.tcl > $(2).$$corner.log 2>&1 \
	        || { tail -20 $(2).$$corner.log; exit 1; }; \
	    grep "^mean insertion" $(2).$$corner.log >> $(2).tmp; \
	done
	mv $(2).tmp $(2)
endef
$(C0)/views/mean_insertion.txt: $(C0)/views/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	$(call mean_insertion,$(C0)/views,$@)
$(C0)/views/a0_mean_insertion.txt: $(C0_BASE_VIEWS)/nannygai_acq.spef scripts/mean_insertion.tcl constraints/func.sdc
	mkdir -p $(C0)/views
	$(call mean_insertion,$(C0_BASE_VIEWS),$@)

C0_COMPARE_INPUTS := $(foreach corner,$(VIEW_CORNERS),$(C0)/views/nannygai_acq_$(corner).lib \
    $(C0_BASE_VIEWS)/nannygai_acq_$(corner).lib) $(C0)/views/mean_insertion.txt $(C0)/views/a0_mean_insertion.txt
C0_COMPARE := python3 scripts/compare_revisions.py --sdc constraints/func.sdc --insertion $(C0_INSERTION_TOLERANCE) \
    --means $(C0)/views/a0_mean_insertion.txt $(C0)/views/mean_insertion.txt
# It also writes the table of port groups, each group's worst arc against A0's (runs/c0_port_groups.txt).
c0-compare-views: $(C0_COMPARE_INPUTS)
	$(C0_COMPARE) --groups $(C0)/views/port_groups.txt $(C0_BASE_VIEWS) $(C0)/views > $(C0)/views/compare_revisions.log 2>&1 \
	    || { cat $(C0)/views/compare_revisions.log; exit 1; }
	@cat $(C0)/views/compare_revisions.log

c0-compare-arcs: $(C0_COMPARE_INPUTS)
	$(C0_COMPARE) --extremes $(C0_INSERTION_TOLERANCE) --arcs $(C0_ARC_TOLERANCE) $(C0_BASE_VIEWS) $(C0)/views \
	    > $(C0)/views/compare_arcs.log 2>&1 || { tail -45 $(C0)/views/compare_arcs.log; exit 1; }
	@tail -45 $(C0)/views/compare_arcs.log

# Own checks of C0, with A0's scripts: floorplan and scan targets on the placed and the routed design,
# scan enables, scan shift through the chains and the four-state check after reset
.PHONY: c0-check-floorplan c0-check-final c0-check-scan-enable c0-scan-shift c0-four-state c0-signoff
c0-check-floorplan: $(C0)/place/place.odb
	CHECK_DIR=$(abspath $(C0)/place) $(LAYOUT) scripts/check_floorplan.tcl > $(C0)/place/check_floorplan.log 2>&1 \
	    || (cat $(C0)/place/check_floorplan.log; exit 1)
	@grep -E "^check" $(C0)/place/check_floorplan.log

c0-check-final: $(C0)/metal/metal.odb
	CHECK_DIR=$(abspath $(C0)/place) CHECK_DB=$(abspath $(C0)/metal/metal.odb) \
	    $(LAYOUT) scripts/check_floorplan.tcl > $(C0)/metal/check_final.log 2>&1 || (cat $(C0)/metal/check_final.log; exit 1)
	@grep -E "^check" $(C0)/metal/check_final.log

c0-check-scan-enable: $(C0)/metal/metal.odb
	CHECK_DB=$(abspath $(C0)/metal/metal.odb) $(LAYOUT) scripts/check_scan_enable.tcl > $(C0)/metal/check_scan_enable.log 2>&1 \
	    || (grep -E "^(check|bad)" $(C0)/metal/check_scan_enable.log || tail -20 $(C0)/metal/check_scan_enable.log; exit 1)
	@grep -E "^(scan flops|check)" $(C0)/metal/check_scan_enable.log

c0-scan-shift: $(C0)/final/nannygai_acq.gds
	scripts/scan_shift.sh $(C0)/final/nannygai_acq.v $(C0)/place/scan_chains.txt $(C0)/scan

c0-four-state: $(C0)/final/nannygai_acq.gds
	$(FOUR_STATE) $(C0)/final/nannygai_acq.v $(C0)/four_state

# Clock gates of the SRAM wrappers against a reference of when each must open (tests/c0_gates)
# A gate that opens in an extra cycle changes nothing at the ports, so the locked bench cannot see it
# (doc/verification.rst, Mutants of C0). C0_GATE_FAULT=bank, spectrum or capture runs the bench on wrappers
# with one of the three such mutants of C0's sign-off, to show that it fails on each.
.PHONY: c0-gate-bench
C0_GATE_FAULT ?=
C0_GATE_WRAPPERS := bank spectrum capture twiddle code
c0-gate-bench:
	rm -rf $(C0)/gate_bench
	mkdir -p $(C0)/gate_bench/src
	cp $(foreach wrapper,$(C0_GATE_WRAPPERS),c0/rtl/sram_$(wrapper).sv) $(C0)/gate_bench/src/
	case "$(C0_GATE_FAULT)" in \
	    "") ;; \
	    bank) sed -i "s/read_pending <= chip_enable & ~write_enable;/read_pending <= chip_enable \& 1'b1;/" \
	              $(C0)/gate_bench/src/sram_bank.sv ;; \
	    spectrum) sed -i "s/read_pending <= chip_enable & ~write_enable;/read_pending <= chip_enable \& ~1'b0;/" \
	                  $(C0)/gate_bench/src/sram_spectrum.sv ;; \
	    capture) sed -i "s/read_pending <= chip_enable & ~write_enable;/read_pending <= 1'b1;/" \
	                 $(C0)/gate_bench/src/sram_capture.sv ;; \
	    *) echo "c0 gate bench: no fault named $(C0_GATE_FAULT)"; exit 1 ;; \
	esac
	if [ -n "$(C0_GATE_FAULT)" ]; then \
	    if cmp -s c0/rtl/sram_$(C0_GATE_FAULT).sv $(C0)/gate_bench/src/sram_$(C0_GATE_FAULT).sv; then \
	        echo "c0 gate bench: the fault did not apply"; exit 1; \
	    fi; \
	    echo "c0 gate bench: fault in sram_$(C0_GATE_FAULT): $$(grep 'read_pending <=' $(C0)/gate_bench/src/sram_$(C0_GATE_FAULT).sv)"; \
	fi
	tools/simulate.sh $(C0)/gate_bench c0_gates_tb "C0 GATES PASS" rtl/clock_gate.sv \
	    $(foreach wrapper,$(C0_GATE_WRAPPERS),$(C0)/gate_bench/src/sram_$(wrapper).sv) \
	    tests/units/fft/models/fakeram_256x128.sv tests/units/fft/models/fakeram7_256x256.sv \
	    tests/units/fft/models/fakeram7_2048x39.sv tests/c0_gates/c0_gates_tb.sv

# Sign-off of C0 with its own configuration
c0-signoff: c0-check-floorplan c0-check-final c0-check-scan-enable c0-check-sram-gates c0-scan-shift c0-four-state \
	    c0-gate-bench c0-check-views c0-compare-views c0-patched-synth
	signoff run signoff/nannygai_acq_c0.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(C0)/signoff/full

# Layout picture of C0 after the clock tree and global routing, as A0's
.PHONY: c0-picture
$(C0)/grt/layout.png: $(C0)/grt/global_route.odb
	DEF=$(C0)/grt/global_route.def IMAGE=$(abspath $@) $(PYTHON_KLAYOUT) flow/picture.py

c0-picture: $(C0)/grt/layout.png

# Worst paths of the last whole sign-off run of C0
.PHONY: c0-worst-paths
c0-worst-paths:
	@echo "# Generated by scripts/worst_paths.py from the sign-off run in $(C0)/signoff/full (make c0-worst-paths)"
	@python3 scripts/worst_paths.py $(C0)/signoff/full/timing/func/SS/setup.rpt 5 "C0 setup, func, SS"
	@python3 scripts/worst_paths.py $(C0)/signoff/full/timing/func/FF/hold.rpt 5 "C0 hold, func, FF"
	@python3 scripts/worst_paths.py $(C0)/signoff/full/timing/shift/FF/hold.rpt 5 "C0 hold, shift, FF"

.DEFAULT_GOAL := $(c0_default_goal)
