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
# Timing loops from 2.004 to 3 samples
# ------------------------------------------------------------------

# The target passes while exactly the points of TIMING_TRIAL_MISSES fail
# and every other point passes. The listed points lie within 0.0005 of
# three samples an interval, or at sigma 750 (pending rows
# timing_near_three and timing_sigma_750). An empty list asks for every point to
# pass. A crash or a point that cannot be judged fails it in both cases.
TIMING_TRIAL_DIR    ?= $(BUILD_DIR)/timing_crossing_trial
TIMING_TRIAL_JOBS   ?= 4
TIMING_TRIAL_MISSES ?= \
	rate_2_004_slow_100ppm_reset_sigma_750 rate_2_50_fast_100ppm_reset_sigma_750 \
	rate_2_50_slow_100ppm_reset_sigma_750 rate_2_9995_fast_100ppm_reset \
	rate_2_9995_fast_100ppm_reset_sigma_400 rate_2_9995_fast_100ppm_chip_sigma_400 \
	rate_2_9995_fast_100ppm_reset_sigma_750 rate_2_9995_slow_100ppm_reset \
	rate_2_9995_slow_100ppm_reset_sigma_400 rate_2_9995_slow_100ppm_chip_sigma_400 \
	rate_2_9995_slow_100ppm_reset_sigma_750 rate_2_9995_half_interval_reset \
	rate_2_9995_half_interval_reset_sigma_400 rate_2_9995_half_interval_chip_sigma_400 \
	rate_2_9995_half_interval_reset_sigma_750 rate_3_00_fast_100ppm_reset \
	rate_3_00_fast_100ppm_reset_sigma_400 rate_3_00_fast_100ppm_chip_sigma_400 \
	rate_3_00_fast_100ppm_reset_sigma_750 rate_3_00_slow_100ppm_reset \
	rate_3_00_slow_100ppm_reset_sigma_400 rate_3_00_slow_100ppm_chip_sigma_400 \
	rate_3_00_slow_100ppm_reset_sigma_750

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
