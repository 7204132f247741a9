# ------------------------------------------------------------------
# bench_x.mk  the testbench in four states, and its bad input
# ------------------------------------------------------------------

BENCH_X_DIR     ?= $(BUILD_DIR)/bench_x
BENCH_X_JOBS    ?= 3
BENCH_X_SCRIPT   = tests/bench_x/bench_x.py
BENCH_X_BENCH    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_X_RUN      = python3 $(BENCH_X_SCRIPT) --design $(DESIGN_JSON) --models "$(KIT_MODELS)" --jobs $(BENCH_X_JOBS)

.PHONY: bench_x bench_x_bad

# Every run of the level's bench from unknown register and memory
# contents: a register that no reset sets and whose value reaches a
# port, or changes what the bench reads there, fails its run.
bench_x: $(RTL_FILES) $(BENCH_X_BENCH) $(BENCH_X_SCRIPT)
	$(BENCH_X_RUN) --sim '$(BENCH_X_SIM)' --out $(BENCH_X_DIR)/rtl

# Bad input: a copy of the loader whose dispatch strobe (disp_valid) has
# no reset. On the derivative the check must fail in the run
# dispatch_order, and the same run in two states from all ones must
# show the frames leaving out of order, where the loader as written
# passes it.
BENCH_X_BAD_DIR = $(BUILD_DIR)/bench_x_bad
BENCH_X_LOADER  = rtl/rxb_loader.sv
BENCH_ONES_TOP  = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")

bench_x_bad: $(RTL_FILES) $(BENCH_X_BENCH) $(BENCH_X_SCRIPT)
	test "$(LEVEL)" = evenlode_rxb_dual
	mkdir -p $(BENCH_X_BAD_DIR)
	sed -e "s/^\( *\)disp_valid  <= 1'b0;$$/\1;/" $(BENCH_X_LOADER) > $(BENCH_X_BAD_DIR)/rxb_loader.sv
	test $$(diff $(BENCH_X_LOADER) $(BENCH_X_BAD_DIR)/rxb_loader.sv | grep -c '^[<>]') -eq 2
	$(BENCH_X_RUN) --sim '$(BENCH_X_SIM)' --out $(BENCH_X_BAD_DIR)/four_state \
		--replace $(BENCH_X_LOADER)=$(BENCH_X_BAD_DIR)/rxb_loader.sv > $(BENCH_X_BAD_DIR)/four_state.txt; \
		status=$$?; cat $(BENCH_X_BAD_DIR)/four_state.txt; test $$status -eq 1
	grep -q '^FAIL: run test=dispatch_order ' $(BENCH_X_BAD_DIR)/four_state.txt
	status_rtl=0; \
	$(BENCH_X_RUN) --sim '$(BENCH_ONES_SIM)' --states 'two states from all ones' --out $(BENCH_X_BAD_DIR)/ones_rtl \
		--run '+test=dispatch_order' > $(BENCH_X_BAD_DIR)/ones_rtl.txt & rtl_job=$$!; \
	$(BENCH_X_RUN) --sim '$(BENCH_ONES_SIM)' --states 'two states from all ones' --out $(BENCH_X_BAD_DIR)/ones \
		--run '+test=dispatch_order' --replace $(BENCH_X_LOADER)=$(BENCH_X_BAD_DIR)/rxb_loader.sv \
		> $(BENCH_X_BAD_DIR)/ones.txt; status=$$?; \
	wait $$rtl_job || status_rtl=$$?; \
	cat $(BENCH_X_BAD_DIR)/ones.txt $(BENCH_X_BAD_DIR)/ones_rtl.txt; \
	test $$status -eq 1 && test $$status_rtl -eq 0
	grep -E '^ERROR .*engines: output frames .* expected' $(BENCH_X_BAD_DIR)/ones/run01.log
	@echo "PASS: the four-state bench fails on a loader whose dispatch strobe has no reset"
