# ------------------------------------------------------------------
# ring_status.mk  status handshake bench and its bad input
# ------------------------------------------------------------------

RING_STATUS_RTL     ?= rtl/rxb_ring_status.sv rtl/rxb_sync.sv rtl/rxb_reset_sync.sv
RING_STATUS_DIR     ?= $(BUILD_DIR)/ring_status
RING_STATUS_BENCH    = tests/ring_status/ring_status_tb.sv
RING_STATUS_MODULE   = $(filter %rxb_ring_status.sv,$(RING_STATUS_RTL))
RING_STATUS_BAD_DIR ?= $(BUILD_DIR)/ring_status_bad
RING_STATUS_BAD_RTL  = $(RING_STATUS_BAD_DIR)/rxb_ring_status.sv

.PHONY: ring_status ring_status_bad

# ------------------------------------------------------------------
# Core reset sweep
# ------------------------------------------------------------------

ring_status: $(RING_STATUS_RTL) $(RING_STATUS_BENCH)
	mkdir -p $(RING_STATUS_DIR)
	$(call unit_sim,ring_status_tb,$(RING_STATUS_RTL) $(RING_STATUS_BENCH),$(RING_STATUS_DIR)/ring_status.log)

# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------

# A copy whose holding register is cleared by the core reset must fail,
# also at the long reset, which the specification's design passes, and
# at the first-cycle access, where the ring takes the cleared word.
ring_status_bad: $(RING_STATUS_RTL) $(RING_STATUS_BENCH)
	mkdir -p $(RING_STATUS_BAD_DIR)
	rm -f $(RING_STATUS_BAD_DIR)/ring_status.log
	sed -e 's/^\( *\)always_ff @(posedge clk) begin$$/\1always_ff @(posedge clk or negedge rst_n) begin/' \
		-e "s/^\( *\)if (start) begin$$/\1if (!rst_n) begin\n\1    hold_index <= '0;\n\1    hold_value <= '0;\n\1end else if (start) begin/" \
		$(RING_STATUS_MODULE) > $(RING_STATUS_BAD_RTL)
	grep -q "^ *hold_value <= '0;$$" $(RING_STATUS_BAD_RTL)
	test $$(diff $(RING_STATUS_MODULE) $(RING_STATUS_BAD_RTL) | grep -c '^[<>]') -eq 7
	( $(call unit_sim,ring_status_tb,$(RING_STATUS_BAD_RTL) $(filter-out $(RING_STATUS_MODULE),$(RING_STATUS_RTL)) $(RING_STATUS_BENCH),$(RING_STATUS_BAD_DIR)/ring_status.log) ) > /dev/null; \
	test $$? -eq 1
	grep -E '^FAIL: reset of 200 ns: .* [1-9][0-9]* reload while the ring can capture, .* [1-9][0-9]* with a mixed word' $(RING_STATUS_BAD_DIR)/ring_status.log
	grep -q '^FAIL: reset of 1 cycles ending in the cycle before a capture, .* never loaded' $(RING_STATUS_BAD_DIR)/ring_status.log
	@echo "PASS: the ring status bench fails on a holding register cleared by the core reset"

# ------------------------------------------------------------------
# Surviving mutant of the top-level bench
# ------------------------------------------------------------------

# Mutant 19 of the default draw (18 of release 2.2) inverts quiet wherever it is read, so the
# wait after a core reset never starts. The top-level bench has no core
# reset aligned with a pending capture, and this bench must fail on it.
RING_STATUS_MUTANT_DIR ?= $(BUILD_DIR)/ring_status_mutant
RING_STATUS_MUTANT_RTL  = $(RING_STATUS_MUTANT_DIR)/rxb_ring_status.sv

.PHONY: ring_status_mutant

ring_status_mutant: $(RING_STATUS_RTL) $(RING_STATUS_BENCH)
	mkdir -p $(RING_STATUS_MUTANT_DIR)
	rm -f $(RING_STATUS_MUTANT_DIR)/ring_status.log
	sed -e 's/^\( *\)end else if (!quiet) begin$$/\1end else if (quiet) begin/' \
		-e 's/ \&\& quiet;$$/ \&\& !quiet;/' $(RING_STATUS_MODULE) > $(RING_STATUS_MUTANT_RTL)
	test $$(diff $(RING_STATUS_MODULE) $(RING_STATUS_MUTANT_RTL) | grep -c '^[<>]') -eq 4
	( $(call unit_sim,ring_status_tb,$(RING_STATUS_MUTANT_RTL) $(filter-out $(RING_STATUS_MODULE),$(RING_STATUS_RTL)) $(RING_STATUS_BENCH),$(RING_STATUS_MUTANT_DIR)/ring_status.log) ) > /dev/null; \
	test $$? -eq 1
	grep -E '^FAIL: reset of 1 cycles: .* [1-9][0-9]* reload while the ring can capture' $(RING_STATUS_MUTANT_DIR)/ring_status.log
	@echo "PASS: the ring status bench fails on mutant 20 of the default draw (19 in releases 2.3 and 2.4)"
