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

# The check fails on the frozen components (specification, section 6.1).
# t4b-misses passes while its failures are exactly the listed misses, and
# while the same check passes on a Legendre C5 with C6 negated.
T4B_MISSES := tests/t4b/listed_misses.txt

.PHONY: t4b-check t4b-misses

t4b-check:
	$(PYTHON) $(MODEL_DIR)/check_t4b.py

t4b-misses:
	mkdir -p $(BUILD_DIR)/t4b
	$(PYTHON) $(MODEL_DIR)/check_t4b.py > $(BUILD_DIR)/t4b/frozen.log; test $$? -eq 1
	grep '^FAIL' $(BUILD_DIR)/t4b/frozen.log | diff $(T4B_MISSES) -
	$(PYTHON) $(MODEL_DIR)/check_t4b.py --legendre

# ------------------------------------------------------------------
# Timing loop, normal mode from 2.002 to 3 samples
# ------------------------------------------------------------------

# The target passes while exactly the points of TIMING_TRIAL_MISSES fail
# and every other point passes. An empty list asks for every point to
# pass. A crash or a point that cannot be judged fails it in both cases.
TIMING_TRIAL_DIR    ?= $(BUILD_DIR)/timing_normal_trial
TIMING_TRIAL_JOBS   ?= 4
TIMING_TRIAL_MISSES ?= \
	rate_2_01_fast_100ppm_reset rate_2_01_fast_100ppm_three \
	rate_2_01_slow_100ppm_reset rate_2_01_slow_100ppm_three \
	rate_2_01_half_interval_reset rate_2_01_half_interval_three \
	rate_2_10_fast_100ppm_reset rate_2_10_fast_100ppm_three \
	rate_2_10_slow_100ppm_reset rate_2_10_slow_100ppm_three \
	rate_2_10_half_interval_reset rate_2_10_half_interval_three \
	rate_2_25_fast_100ppm_reset rate_2_25_fast_100ppm_three \
	rate_2_25_slow_100ppm_three \
	rate_2_25_half_interval_reset rate_2_25_half_interval_three \
	rate_2_75_fast_100ppm_three \
	rate_2_75_slow_100ppm_reset rate_2_75_slow_100ppm_three \
	rate_2_75_half_interval_reset rate_2_75_half_interval_three

# names joined by commas for --expect-fail
TIMING_TRIAL_EMPTY :=
TIMING_TRIAL_SPACE := $(TIMING_TRIAL_EMPTY) $(TIMING_TRIAL_EMPTY)
TIMING_TRIAL_COMMA := ,
TIMING_TRIAL_LIST   = $(subst $(TIMING_TRIAL_SPACE),$(TIMING_TRIAL_COMMA),$(strip $(TIMING_TRIAL_MISSES)))

.PHONY: timing-normal-trial

timing-normal-trial:
	mkdir -p $(TIMING_TRIAL_DIR)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	$(PYTHON) $(MODEL_DIR)/trial_normal_mode.py $(TIMING_MODEL_OPTION) --jobs $(TIMING_TRIAL_JOBS) \
	    $(if $(TIMING_TRIAL_LIST),--expect-fail $(TIMING_TRIAL_LIST)) > $(TIMING_TRIAL_DIR)/table.txt; \
	status=$$?; cat $(TIMING_TRIAL_DIR)/table.txt; exit $$status
