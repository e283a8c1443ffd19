# Revision B0 sources and synthesis

# Leave the default goal to the Makefile
b0_default_goal := $(.DEFAULT_GOAL)

# The Makefile reads this file before it sets BUILD, and rule targets expand
# as they are read, so take the same default here.
BUILD ?= build

B0 := $(BUILD)/b0
B0_INPUTS = design.json $(sort $(shell find rtl tb -type f)) eco/b0.patch

.PHONY: b0-sources b0-synth b0-gds b0-compare b0-scan-shift b0-four-state b0-check-tie b0-check-scan-enable b0-signoff

# Copy the A0 sources and apply the B0 patch
$(B0)/inputs.sha: FORCE
	@$(STAMP) $@ $(B0_INPUTS)

$(B0)/src/design.json: $(B0)/inputs.sha
	rm -rf $(B0)/src
	mkdir -p $(B0)/src
	cp -r rtl tb design.json $(B0)/src/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(B0)/src < eco/b0.patch \
	    || (echo "b0 sources: eco/b0.patch does not apply cleanly to the A0 sources"; rm -rf $(B0)/src; exit 1)

# Point the design file at the copy
$(B0)/design.json: $(B0)/src/design.json scripts/b0_sources.py
	python3 scripts/b0_sources.py $(B0)/src/design.json $(B0)/src $@

b0-sources: $(B0)/design.json

# Synthesis of the B0 copy, as for A0
$(B0)/synth/inputs.sha: $(B0)/design.json FORCE
	@$(STAMP) $@ $(B0)/design.json $$(python3 scripts/design_files.py $(B0)/design.json) \
	    flow/cells/clock_gate.v flow/cells/tie_high.v flow/cells/tie_low.v tools/synth.tcl constraints/func.sdc

$(B0)/synth/nannygai_acq.v: $(B0)/synth/inputs.sha
	@echo "synthesis of revision B0: $$(python3 scripts/design_files.py $(B0)/design.json | wc -w) RTL files"
	$(SYNTHESIZE) $(ROOT) $(abspath $(B0)/synth) "$(SYNTH_FLAVORS)" $$(python3 scripts/design_files.py $(B0)/design.json) \
	    > $(B0)/synth/synth.log 2>&1 || (tail -30 $(B0)/synth/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(B0)/synth/synth.log || true

b0-synth: $(B0)/synth/nannygai_acq.v

# Metal-only ECO on the A0 database
$(B0)/eco/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	@$(STAMP) $@ $< $(BUILD)/place/scan_chains.txt flow/eco_b0.tcl flow/eco_spares.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

$(B0)/eco/b0.odb: $(B0)/eco/inputs.sha
	STAGE_DIR=$(B0)/eco INPUT=$(BUILD)/eco/eco.odb CHAINS=$(BUILD)/place/scan_chains.txt \
	    $(LAYOUT) flow/eco_b0.tcl > $(B0)/eco/eco_b0.log 2>&1 || (tail -30 $(B0)/eco/eco_b0.log; exit 1)
	@python3 scripts/log_check.py $(B0)/eco/eco_b0.log
	@grep -E "^eco_b0" $(B0)/eco/eco_b0.log

$(B0)/final/nannygai_acq.gds: $(B0)/eco/b0.odb flow/gds.py
	mkdir -p $(B0)/final
	cp $(B0)/eco/nannygai_acq.def $(B0)/eco/nannygai_acq.v $(B0)/final/
	DEF=$(B0)/final/nannygai_acq.def GDS=$@ $(PYTHON_KLAYOUT) flow/gds.py

b0-gds: $(B0)/final/nannygai_acq.gds

# Layer comparison of B0 against A0, and the own checks of the B0 netlist
b0-compare: $(B0)/final/nannygai_acq.gds $(BUILD)/final/nannygai_acq.gds
	$(PYTHON_KLAYOUT) scripts/compare_layers.py $(BUILD)/final/nannygai_acq.gds $(B0)/final/nannygai_acq.gds \
	    $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(B0)/final/compare_layers.txt

b0-scan-shift: $(B0)/final/nannygai_acq.gds
	scripts/scan_shift.sh $(B0)/final/nannygai_acq.v $(B0)/eco/scan_chains.txt $(B0)/scan

b0-four-state: $(B0)/final/nannygai_acq.gds
	$(FOUR_STATE) $(B0)/final/nannygai_acq.v $(B0)/four_state

# The insertion loop as B0 builds it, against A0's tie-low figure
b0-check-tie: $(B0)/eco/b0.odb
	CHECK_DB=$(abspath $(B0)/eco/b0.odb) $(LAYOUT) scripts/tie_timing.tcl > $(B0)/eco/check_tie.log 2>&1 \
	    || (grep -E "^check" $(B0)/eco/check_tie.log || tail -20 $(B0)/eco/check_tie.log; exit 1)
	@grep -E "^check" $(B0)/eco/check_tie.log

b0-check-scan-enable: $(B0)/eco/b0.odb
	CHECK_DB=$(abspath $(B0)/eco/b0.odb) $(LAYOUT) scripts/check_scan_enable.tcl > $(B0)/eco/check_scan_enable.log 2>&1 \
	    || (grep -E "^(check|bad)" $(B0)/eco/check_scan_enable.log || tail -20 $(B0)/eco/check_scan_enable.log; exit 1)
	@grep -E "^(scan flops|check)" $(B0)/eco/check_scan_enable.log

# Sign-off of B0 with its own configuration
b0-signoff: b0-patched-synth b0-compare b0-scan-shift b0-four-state b0-check-tie b0-check-scan-enable b0-check-views
	signoff run signoff/nannygai_acq_b0.toml -D build=$(BUILD) -j 8 $(SIGNOFF_FLAGS) --out $(B0)/signoff/full

.DEFAULT_GOAL := $(b0_default_goal)

# Each revision's RTL: the sources that its layout was placed from, with eco/list_overrun.patch
# The layout of each revision takes the patch by a metal ECO, so the placed sources stay as they are and the
# patched copy is what its sign-off proves and simulates. $(1) is the revision's build folder, $(2) its
# synthesis command, $(3) its Vt flavors and $(4) the further inputs of its synthesis.
define patched_rules
$(1)/patched/inputs.sha: $(1)/src/design.json FORCE
	@$$(STAMP) $$@ $(1)/inputs.sha eco/list_overrun.patch

$(1)/patched/src/design.json: $(1)/patched/inputs.sha
	rm -rf $(1)/patched/src
	mkdir -p $(1)/patched
	cp -r $(1)/src $(1)/patched/src
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1)/patched/src < eco/list_overrun.patch \
	    || (echo "$(1)/patched: eco/list_overrun.patch does not apply cleanly"; rm -rf $(1)/patched/src; exit 1)

$(1)/patched/design.json: $(1)/patched/src/design.json scripts/b0_sources.py
	python3 scripts/b0_sources.py $(1)/patched/src/design.json $(1)/patched/src $$@

$(1)/patched/synth/inputs.sha: $(1)/patched/design.json FORCE
	@$$(STAMP) $$@ $(1)/patched/design.json $$$$(python3 scripts/design_files.py $(1)/patched/design.json) \
	    flow/cells/clock_gate.v flow/cells/tie_high.v flow/cells/tie_low.v $(4)

$(1)/patched/synth/nannygai_acq.v: $(1)/patched/synth/inputs.sha
	@echo "synthesis of $(1)/patched: $$$$(python3 scripts/design_files.py $(1)/patched/design.json | wc -w) RTL files"
	$(2) $$(ROOT) $$(abspath $(1)/patched/synth) "$(3)" $$$$(python3 scripts/design_files.py $(1)/patched/design.json) \
	    > $(1)/patched/synth/synth.log 2>&1 || (tail -30 $(1)/patched/synth/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(1)/patched/synth/synth.log || true
endef

.PHONY: b0-patched b0-patched-synth
$(eval $(call patched_rules,$(B0),$(SYNTHESIZE),$$(SYNTH_FLAVORS),tools/synth.tcl constraints/func.sdc))
b0-patched: $(B0)/patched/design.json
b0-patched-synth: $(B0)/patched/synth/nannygai_acq.v
