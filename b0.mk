# Revision B0 sources and synthesis

# Leave the default goal to the Makefile
b0_default_goal := $(.DEFAULT_GOAL)

# The Makefile reads this file before it sets BUILD, and rule targets expand
# as they are read, so take the same default here.
BUILD ?= build

B0 := $(BUILD)/b0
B0_INPUTS = design.json $(sort $(shell find rtl tb -type f)) eco/b0.patch

.PHONY: b0-sources b0-synth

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

.DEFAULT_GOAL := $(b0_default_goal)
