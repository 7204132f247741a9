# ------------------------------------------------------------------
# model.mk  reference model, test cases and traces
# ------------------------------------------------------------------

PYTHON       ?= python3
MODEL_DIR    := model
CASES_DIR    := tests/cases
MODEL_CASES   = $(notdir $(wildcard $(CASES_DIR)/*))

.PHONY: model model-check model-traces

model:
	$(PYTHON) $(MODEL_DIR)/make_cases.py --out $(CASES_DIR)

model-check:
	$(PYTHON) $(MODEL_DIR)/check.py

model-traces:
	for name in $(MODEL_CASES); do \
	    $(PYTHON) $(MODEL_DIR)/trace.py $$name all --out || exit 1; \
	done

# ------------------------------------------------------------------
# T4B components
# ------------------------------------------------------------------

# The check passes on the components of the specification (section 6.1),
# and t4b-check-bad runs it on a spoilt copy, which must fail with exactly
# the lines of T4B_SPOILT.
T4B_SPOILT := tests/t4b/spoilt_failures.txt

.PHONY: t4b-check t4b-check-bad

t4b-check:
	$(PYTHON) $(MODEL_DIR)/check_t4b.py

t4b-check-bad:
	mkdir -p $(BUILD_DIR)/t4b
	$(PYTHON) $(MODEL_DIR)/check_t4b.py --spoilt > $(BUILD_DIR)/t4b/spoilt.log; test $$? -eq 1
	grep '^FAIL' $(BUILD_DIR)/t4b/spoilt.log | diff $(T4B_SPOILT) -

# ------------------------------------------------------------------
# Timing loops from 2 to 3 samples
# ------------------------------------------------------------------

# The target passes while exactly the points of TIMING_TRIAL_MISSES fail
# and every other point passes. The listed points are those of
# tests/timing_loop/trial_misses.txt: at sigma 750, ten at 2.02 samples an
# interval with the loop word 0x07010211 and twelve at 3.005 samples with
# sigma 400 (pending rows timing_sigma_750, timing_crossing_gains and
# timing_above_three). An empty list asks for every point to pass. A crash
# or a point that cannot be judged fails it in both cases.
TIMING_TRIAL_DIR        ?= $(BUILD_DIR)/timing_crossing_trial
TIMING_TRIAL_JOBS       ?= 4
TIMING_TRIAL_MISSES_FILE = tests/timing_loop/trial_misses.txt
TIMING_TRIAL_MISSES     ?= $(shell grep -v '^\#' $(TIMING_TRIAL_MISSES_FILE))

# names joined by commas for --expect-fail
TIMING_TRIAL_EMPTY :=
TIMING_TRIAL_SPACE := $(TIMING_TRIAL_EMPTY) $(TIMING_TRIAL_EMPTY)
TIMING_TRIAL_COMMA := ,
TIMING_TRIAL_LIST   = $(subst $(TIMING_TRIAL_SPACE),$(TIMING_TRIAL_COMMA),$(strip $(TIMING_TRIAL_MISSES)))

.PHONY: timing-crossing-trial

timing-crossing-trial:
	mkdir -p $(TIMING_TRIAL_DIR)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	$(PYTHON) $(MODEL_DIR)/trial_crossing.py $(TIMING_MODEL_OPTION) --jobs $(TIMING_TRIAL_JOBS) \
	    $(if $(TIMING_TRIAL_LIST),--expect-fail $(TIMING_TRIAL_LIST)) > $(TIMING_TRIAL_DIR)/table.txt; \
	status=$$?; cat $(TIMING_TRIAL_DIR)/table.txt; exit $$status
