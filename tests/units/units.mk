# Unit benches of the RTL groups

# Leave the default goal to the Makefile
units_default_goal := $(.DEFAULT_GOAL)

BUILD ?= build
UNITS_THREADS ?= 4
UNITS_BENCHES := detector fft front d0_fft d0_candidates d0_result list_overrun

# The list and overrun bench runs on each revision's RTL, which must pass, and on the sources each layout was
# placed from, which must show both faults
LIST_OVERRUN_TREES := $(foreach rev,b0 c0 d0,$(rev):$(BUILD)/$(rev)/patched/design.json:pass) \
    $(foreach rev,b0 c0 d0,$(rev)_placed:$(BUILD)/$(rev)/design.json:fail)

.PHONY: units

# Run every unit bench, then fail if any of them failed
# Each bench gets its own folder and log, and BUILD is passed to the scripts
# explicitly, because make exports a BUILD given on its command line.
units: $(foreach tree,$(LIST_OVERRUN_TREES),$(word 2,$(subst :, ,$(tree))))
	@mkdir -p $(BUILD)/units
	@failed=""; \
	started=$$(date +%s); \
	count=0; \
	for bench in $(UNITS_BENCHES); do \
	  count=$$((count + 1)); \
	  echo "units: $$bench bench ($$count of $(words $(UNITS_BENCHES))), log in $(BUILD)/units/$$bench.log"; \
	  begin=$$(date +%s); \
	  rm -f $(BUILD)/units/$$bench.status; \
	  { \
	    case $$bench in \
	      detector) python3 tests/units/detector/run_tests.py --build $(abspath $(BUILD))/units/detector ;; \
	      fft) BUILD=$(abspath $(BUILD))/units/fft THREADS=$(UNITS_THREADS) tests/units/fft/run_fft_tests.sh ;; \
	      front) BUILD=$(abspath $(BUILD))/units/front THREADS=$(UNITS_THREADS) tests/units/front/run_units.sh ;; \
	      d0_fft) BUILD=$(abspath $(BUILD))/units/d0_fft THREADS=$(UNITS_THREADS) FFT_RTL_OVERLAY=d0/rtl tests/units/fft/run_fft_tests.sh ;; \
	      d0_candidates) BUILD=$(abspath $(BUILD))/units/d0_candidates THREADS=$(UNITS_THREADS) tests/units/d0_candidates/run_tests.sh ;; \
	      d0_result) BUILD=$(abspath $(BUILD))/units/d0_result THREADS=$(UNITS_THREADS) tests/units/d0_result/run_result_tests.sh ;; \
	      list_overrun) tests/units/list_overrun/run_tests.sh $(abspath $(BUILD))/units/list_overrun $(LIST_OVERRUN_TREES) ;; \
	    esac; \
	    echo $$? > $(BUILD)/units/$$bench.status; \
	  } 2>&1 | tee $(BUILD)/units/$$bench.log | sed -u "s/^/  $$bench: /"; \
	  status=$$(cat $(BUILD)/units/$$bench.status 2>/dev/null || echo 1); \
	  if [ "$$status" = 0 ]; then \
	    echo "units: $$bench passed in $$(( $$(date +%s) - begin )) s"; \
	  else \
	    echo "units: $$bench FAILED (exit $$status) in $$(( $$(date +%s) - begin )) s"; \
	    failed="$$failed $$bench"; \
	  fi; \
	done; \
	echo "units: $$(( $$(date +%s) - started )) s in all"; \
	if [ -n "$$failed" ]; then echo "units: FAIL:$$failed"; exit 1; fi; \
	echo "units: PASS, $(words $(UNITS_BENCHES)) benches"

# The list and overrun bench alone, as CI runs it
.PHONY: list-overrun
list-overrun: $(foreach tree,$(LIST_OVERRUN_TREES),$(word 2,$(subst :, ,$(tree))))
	tests/units/list_overrun/run_tests.sh $(abspath $(BUILD))/units/list_overrun $(LIST_OVERRUN_TREES)

.DEFAULT_GOAL := $(units_default_goal)
