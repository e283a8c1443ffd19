# Hand-off views of the routed block

# Leave the default goal to the Makefile
views_default_goal := $(.DEFAULT_GOAL)

# The rules below expand BUILD as they are read, so take the Makefile's default if it is not set yet.
BUILD ?= build

.PHONY: views b0-views check-views b0-check-views

VIEW_CORNERS := ss tt ff

# Tolerance of the view check, in ps
# Interpolating the output load in the tables leaves clock-to-output within 1 ps of flat timing, so 2 ps
# still tells that apart from a real fault, such as another corner's figures in a view.
VIEW_TOLERANCE := 2

# Views of one revision: folder, database, DEF, check target
define view_rules
$(1)/inputs.sha: $(2) FORCE
	@$$(STAMP) $$@ $(2) flow/views.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc

# Parasitics, abstract, netlists and constraints
$(1)/nannygai_acq.spef: $(1)/inputs.sha
	mkdir -p $(1)/run
	VIEWS=$(abspath $(1)) VIEW=layout INPUT=$(abspath $(2)) \
	    $$(LAYOUT) flow/views.tcl > $(1)/run/layout.log 2>&1 || (tail -30 $(1)/run/layout.log; exit 1)
	@python3 scripts/log_check.py $(1)/run/layout.log

# Functional constraints without the input drivers, for the timing models
$(1)/run/model.sdc: $(1)/inputs.sha
	mkdir -p $(1)/run
	grep -v set_driving_cell constraints/func.sdc > $$@

# Timing model of one corner, each in a session of its own
$(1)/nannygai_acq_%.lib: $(1)/nannygai_acq.spef $(1)/run/model.sdc
	VIEWS=$(abspath $(1)) VIEW=$$* INPUT=$(abspath $(2)) MODEL_SDC=$(abspath $(1))/run/model.sdc \
	    $$(LAYOUT) flow/views.tcl > $(1)/run/$$*.log 2>&1 || (tail -30 $(1)/run/$$*.log; exit 1)
	@python3 scripts/log_check.py $(1)/run/$$*.log

# Flat port timing at each corner against the models, and the abstract's pins against the DEF
$(4): $(foreach corner,$(VIEW_CORNERS),$(1)/nannygai_acq_$(corner).lib)
	mkdir -p $(1)/check
	for corner in $(VIEW_CORNERS); do \
	    echo "check views: flat timing at $$$$corner"; \
	    CHECK_CORNER=$$$$corner CHECK_DB=$(abspath $(2)) CHECK_TABLE=$(abspath $(1))/check/$$$$corner.txt \
	        $$(LAYOUT) scripts/check_views.tcl > $(1)/check/$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/check/$$$$corner.log; exit 1; }; \
	done
	python3 scripts/check_views.py --lef $(1)/nannygai_acq.lef --def $(3) --sdc constraints/func.sdc \
	    --tolerance $(VIEW_TOLERANCE) $(foreach corner,$(VIEW_CORNERS),$(corner):$(1)/nannygai_acq_$(corner).lib:$(1)/check/$(corner).txt) \
	    > $(1)/check/check_views.log 2>&1 || { cat $(1)/check/check_views.log; exit 1; }
	@cat $(1)/check/check_views.log
endef

$(eval $(call view_rules,$(BUILD)/views,$(BUILD)/eco/eco.odb,$(BUILD)/eco/nannygai_acq.def,check-views))
$(eval $(call view_rules,$(B0)/views,$(B0)/eco/b0.odb,$(B0)/eco/nannygai_acq.def,b0-check-views))

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/nannygai_acq_$(corner).lib)
b0-views: $(foreach corner,$(VIEW_CORNERS),$(B0)/views/nannygai_acq_$(corner).lib)

.DEFAULT_GOAL := $(views_default_goal)
