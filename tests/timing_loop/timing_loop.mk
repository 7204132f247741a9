# ------------------------------------------------------------------
# timing_loop.mk  timing loop checks and unit bench
# ------------------------------------------------------------------

PYTHON ?= python3

TIMING_LOOP_RTL   ?= rtl/rxb_timing_loop.sv
TIMING_LOOP_DIR   ?= $(BUILD_DIR)/timing_loop
TIMING_LOOP_BENCH  = tests/timing_loop/timing_loop_tb.sv
TIMING_STIMULUS    = $(PYTHON) tests/timing_loop/stimulus.py
TIMING_BAD_MODEL  ?= $(BUILD_DIR)/timing_bad_model
TIMING_MUTANT_DIR ?= $(BUILD_DIR)/timing_loop_mutant
TIMING_MUTANT_RTL  = $(TIMING_MUTANT_DIR)/rxb_timing_loop.sv

# TIMING_MODEL names another model folder to take the timing loop from
TIMING_MODEL_OPTION = $(if $(TIMING_MODEL),--model $(TIMING_MODEL))

# Cases that the normal mode fails at symbol level where the crossing mode
# is taken out, as in release 2.1. timing-check and timing_loop pass while
# exactly the cases of TIMING_LOOP_MISSES fail, and an empty list asks for
# every case to pass.
TIMING_BAND_CASES   = fast_100ppm_2_01 slow_100ppm_2_01 half_interval_2_01 \
	fast_100ppm_low_snr_2_01 slow_100ppm_low_snr_2_01 half_interval_low_snr_2_01 chip_word_2_01
TIMING_NORMAL_MISSES = $(TIMING_BAND_CASES) slow_100ppm_below_border half_interval_2_05 \
	half_interval_2_10
TIMING_LOOP_MISSES ?=

# names joined by commas for --expect-fail
TIMING_LOOP_EMPTY :=
TIMING_LOOP_SPACE := $(TIMING_LOOP_EMPTY) $(TIMING_LOOP_EMPTY)
TIMING_LOOP_COMMA := ,
timing_list = $(subst $(TIMING_LOOP_SPACE),$(TIMING_LOOP_COMMA),$(strip $(1)))
TIMING_MISSES_OPTION = $(if $(strip $(TIMING_LOOP_MISSES)),--expect-fail $(call timing_list,$(TIMING_LOOP_MISSES)))

.PHONY: timing-check timing-check-bad timing_loop timing_loop_mutant

# ------------------------------------------------------------------
# Model at symbol level
# ------------------------------------------------------------------

timing-check:
	$(PYTHON) model/check_timing.py $(TIMING_MODEL_OPTION) $(TIMING_MISSES_OPTION)

# The model with its two-sample and crossing modes taken out, which is the
# loop of the normal mode at every frequency word, must fail the check and
# pass open_loop and three_samples. The model with its prompt sums negated on
# the way out keeps its grouping, so it must fail on the signs and give
# exactly the grouping failures of the model itself. The model with its
# crossing mode alone taken out, whose normal mode loses symbols near two
# samples per interval, must fail exactly TIMING_NORMAL_MISSES, with symbols
# lost or repeated in each case at 2.01 samples per interval.
timing-check-bad:
	mkdir -p $(TIMING_BAD_MODEL)/normal $(TIMING_BAD_MODEL)/negated $(TIMING_BAD_MODEL)/no_crossing
	sed 's/^TWO_SAMPLE_FREQ *= .*/TWO_SAMPLE_FREQ = 1 << 32/; s/^CROSSING_FREQ *= .*/CROSSING_FREQ = 1 << 32/' \
	    model/timing.py > $(TIMING_BAD_MODEL)/normal/timing.py
	grep -q '^TWO_SAMPLE_FREQ = 1 << 32$$' $(TIMING_BAD_MODEL)/normal/timing.py
	grep -q '^CROSSING_FREQ = 1 << 32$$' $(TIMING_BAD_MODEL)/normal/timing.py
	$(PYTHON) model/check_timing.py --model $(TIMING_BAD_MODEL)/normal > $(TIMING_BAD_MODEL)/normal.log; test $$? -eq 1
	grep '^FAIL: timing loop' $(TIMING_BAD_MODEL)/normal.log
	! grep -E '^FAIL: (open_loop|three_samples):' $(TIMING_BAD_MODEL)/normal.log
	$(PYTHON) model/check_timing.py $(TIMING_MODEL_OPTION) > $(TIMING_BAD_MODEL)/plain.log; test $$? -le 1
	grep -E '^(PASS|FAIL): timing loop' $(TIMING_BAD_MODEL)/plain.log
	sed 's/prompts.append(prompt)/prompts.append(-prompt)/' model/timing.py > $(TIMING_BAD_MODEL)/negated/timing.py
	grep -q 'prompts.append(-prompt)' $(TIMING_BAD_MODEL)/negated/timing.py
	$(PYTHON) model/check_timing.py --model $(TIMING_BAD_MODEL)/negated > $(TIMING_BAD_MODEL)/negated.log; test $$? -eq 1
	grep '^FAIL: timing loop' $(TIMING_BAD_MODEL)/negated.log
	grep -q 'sigma from 0' $(TIMING_BAD_MODEL)/negated.log
	grep -E 'wrong grouping|lost or repeated|nearest the edge' $(TIMING_BAD_MODEL)/plain.log > $(TIMING_BAD_MODEL)/plain_grouping.txt; test $$? -le 1
	grep -E 'wrong grouping|lost or repeated|nearest the edge' $(TIMING_BAD_MODEL)/negated.log > $(TIMING_BAD_MODEL)/negated_grouping.txt; test $$? -le 1
	diff $(TIMING_BAD_MODEL)/plain_grouping.txt $(TIMING_BAD_MODEL)/negated_grouping.txt
	sed 's/^CROSSING_FREQ *= .*/CROSSING_FREQ = 1 << 32/' model/timing.py > $(TIMING_BAD_MODEL)/no_crossing/timing.py
	grep -q '^CROSSING_FREQ = 1 << 32$$' $(TIMING_BAD_MODEL)/no_crossing/timing.py
	$(PYTHON) model/check_timing.py --model $(TIMING_BAD_MODEL)/no_crossing \
	    --expect-fail $(call timing_list,$(TIMING_NORMAL_MISSES)) > $(TIMING_BAD_MODEL)/no_crossing.log
	grep '^PASS: timing loop' $(TIMING_BAD_MODEL)/no_crossing.log
	for name in $(TIMING_BAND_CASES); do \
	    grep "^FAIL: $$name: .* symbols lost or repeated" $(TIMING_BAD_MODEL)/no_crossing.log || exit 1; \
	done

# ------------------------------------------------------------------
# Unit bench
# ------------------------------------------------------------------

# The outputs are judged at symbol level also when the bench fails, so
# that both verdicts are seen, against the listed misses of the model's
# check. Old outputs are removed first, so that a bench that stops early
# leaves none behind to be judged.
timing_loop:
	mkdir -p $(TIMING_LOOP_DIR)
	rm -f $(TIMING_LOOP_DIR)/cases.txt $(TIMING_LOOP_DIR)/*/rtl_*.txt
	$(TIMING_STIMULUS) write --out $(TIMING_LOOP_DIR) $(TIMING_MODEL_OPTION) > $(TIMING_LOOP_DIR)/write.log
	( $(call unit_sim,timing_loop_tb,$(TIMING_LOOP_RTL) $(TIMING_LOOP_BENCH) +cases=$(TIMING_LOOP_DIR),$(TIMING_LOOP_DIR)/bench.log) ); \
	bench=$$?; \
	$(TIMING_STIMULUS) check --out $(TIMING_LOOP_DIR) $(TIMING_MODEL_OPTION) $(TIMING_MISSES_OPTION); \
	outputs=$$?; \
	test $$bench -eq 0 -a $$outputs -eq 0

# ------------------------------------------------------------------
# Surviving mutant of the top-level bench
# ------------------------------------------------------------------

# The bench must fail on a copy of the loop with bit 2 of the correction
# stuck at 1, and fast_100ppm, whose soft values stay bit-exact, must
# fail on its phase state. The copy is written apart from TIMING_LOOP_RTL
# to avoid overwriting the RTL when that is given on the command line.
timing_loop_mutant: TIMING_LOOP_RTL = $(TIMING_MUTANT_RTL)
timing_loop_mutant:
	mkdir -p $(TIMING_MUTANT_DIR)
	rm -f $(TIMING_MUTANT_DIR)/cases.txt $(TIMING_MUTANT_DIR)/bench.log $(TIMING_MUTANT_DIR)/*/rtl_*.txt
	sed -f tests/timing_loop/correction_bit2.sed rtl/rxb_timing_loop.sv > $(TIMING_MUTANT_RTL)
	grep -q "correction <= (error_wide << cfg_kp) | {grouping_slip, 31'b0} | 32'd4;" $(TIMING_MUTANT_RTL)
	test $$(diff rtl/rxb_timing_loop.sv $(TIMING_MUTANT_RTL) | grep -c '^[<>]') -eq 2
	$(TIMING_STIMULUS) write --out $(TIMING_MUTANT_DIR) $(TIMING_MODEL_OPTION) > $(TIMING_MUTANT_DIR)/write.log
	( $(call unit_sim,timing_loop_tb,$(TIMING_LOOP_RTL) $(TIMING_LOOP_BENCH) +cases=$(TIMING_MUTANT_DIR),$(TIMING_MUTANT_DIR)/bench.log) ) > /dev/null; \
	test $$? -eq 1
	grep '^FAIL: fast_100ppm symbol, phase state differs' $(TIMING_MUTANT_DIR)/bench.log
	! grep '^FAIL: fast_100ppm symbol, .* soft values' $(TIMING_MUTANT_DIR)/bench.log
	@echo "PASS: the timing loop bench fails on the correction mutant by its phase state"

# Mutant 99 of release 2.3's control draw (98 of release 2.2's) clears
# bit 2 of the correction while the register holds, so a crossing's or a
# boundary's correction loses it before the next step. The top-level bench
# cannot see 4 / 2^32 of an interval, and this bench must fail on it by its
# phase state.
TIMING_HOLD_MUTANT_DIR ?= $(BUILD_DIR)/timing_loop_mutant_98
TIMING_HOLD_MUTANT_RTL  = $(TIMING_HOLD_MUTANT_DIR)/rxb_timing_loop.sv

.PHONY: timing_loop_mutant_98

timing_loop_mutant_98: TIMING_LOOP_RTL = $(TIMING_HOLD_MUTANT_RTL)
timing_loop_mutant_98:
	mkdir -p $(TIMING_HOLD_MUTANT_DIR)
	rm -f $(TIMING_HOLD_MUTANT_DIR)/cases.txt $(TIMING_HOLD_MUTANT_DIR)/bench.log $(TIMING_HOLD_MUTANT_DIR)/*/rtl_*.txt
	sed -f tests/timing_loop/correction_hold_bit2.sed rtl/rxb_timing_loop.sv > $(TIMING_HOLD_MUTANT_RTL)
	grep -q "correction\[2\] <= 1'b0;" $(TIMING_HOLD_MUTANT_RTL)
	test $$(diff rtl/rxb_timing_loop.sv $(TIMING_HOLD_MUTANT_RTL) | grep -c '^[<>]') -eq 2
	$(TIMING_STIMULUS) write --out $(TIMING_HOLD_MUTANT_DIR) $(TIMING_MODEL_OPTION) > $(TIMING_HOLD_MUTANT_DIR)/write.log
	( $(call unit_sim,timing_loop_tb,$(TIMING_LOOP_RTL) $(TIMING_LOOP_BENCH) +cases=$(TIMING_HOLD_MUTANT_DIR),$(TIMING_HOLD_MUTANT_DIR)/bench.log) ) > /dev/null; \
	test $$? -eq 1
	grep '^FAIL: .* phase state differs' $(TIMING_HOLD_MUTANT_DIR)/bench.log | head -n 3
	@echo "PASS: the timing loop bench fails on mutant 98 (99 in releases 2.3 and 2.4) by its phase state"

# Survivors 0 and 106 of the derivative's draw in release 2.3 change which
# boundaries of the three-sample band count as negative errors, so the
# band's count and its moves come a few boundaries earlier or later. The
# top-level bench still finds every frame and chip, and this bench must fail
# on each by its phase state in the swept cases of the band.
TIMING_BAND_MUTANTS    = band_rising band_falling
TIMING_BAND_MUTANT_DIR ?= $(BUILD_DIR)/timing_loop_band_mutants

.PHONY: timing_loop_band_mutants

timing_loop_band_mutants:
	for mutant in $(TIMING_BAND_MUTANTS); do \
	    dir=$(TIMING_BAND_MUTANT_DIR)/$$mutant; \
	    mkdir -p $$dir; rm -f $$dir/cases.txt $$dir/bench.log $$dir/*/rtl_*.txt; \
	    sed -f tests/timing_loop/$$mutant.sed rtl/rxb_timing_loop.sv > $$dir/rxb_timing_loop.sv; \
	    test $$(diff rtl/rxb_timing_loop.sv $$dir/rxb_timing_loop.sv | grep -c '^[<>]') -eq 2 || exit 1; \
	    $(TIMING_STIMULUS) write --out $$dir $(TIMING_MODEL_OPTION) > $$dir/write.log || exit 1; \
	    ( $(call unit_sim,timing_loop_tb,$$dir/rxb_timing_loop.sv $(TIMING_LOOP_BENCH) +cases=$$dir,$$dir/bench.log) ) > /dev/null; \
	    test $$? -eq 1 || exit 1; \
	    grep '^FAIL: band_.* phase state differs' $$dir/bench.log | head -n 2 || exit 1; \
	    echo "PASS: the timing loop bench fails on $$mutant by its phase state"; \
	done

# Survivor 8 of the released level's draw (bit 5 of the two-sample mode's
# count z stuck at 0) and survivor 90 of the derivative's (the count r
# never counting) change where the move counts put the next move, which the
# top-level bench's draws do not show. This bench must fail on each by its
# soft values or phase state.
TIMING_MOVE_MUTANTS    = move_rise_bit5 move_since_held
TIMING_MOVE_MUTANT_DIR ?= $(BUILD_DIR)/timing_loop_move_mutants

.PHONY: timing_loop_move_mutants

timing_loop_move_mutants:
	for mutant in $(TIMING_MOVE_MUTANTS); do \
	    dir=$(TIMING_MOVE_MUTANT_DIR)/$$mutant; \
	    mkdir -p $$dir; rm -f $$dir/cases.txt $$dir/bench.log $$dir/*/rtl_*.txt; \
	    sed -f tests/timing_loop/$$mutant.sed rtl/rxb_timing_loop.sv > $$dir/rxb_timing_loop.sv; \
	    test $$(diff rtl/rxb_timing_loop.sv $$dir/rxb_timing_loop.sv | grep -c '^[<>]') -eq 2 || exit 1; \
	    $(TIMING_STIMULUS) write --out $$dir $(TIMING_MODEL_OPTION) > $$dir/write.log || exit 1; \
	    ( $(call unit_sim,timing_loop_tb,$$dir/rxb_timing_loop.sv $(TIMING_LOOP_BENCH) +cases=$$dir,$$dir/bench.log) ) > /dev/null; \
	    test $$? -eq 1 || exit 1; \
	    grep '^FAIL: .* differ' $$dir/bench.log | head -n 2 || exit 1; \
	    echo "PASS: the timing loop bench fails on $$mutant"; \
	done
