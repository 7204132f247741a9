# ------------------------------------------------------------------
# checks.mk  tool commands of the project's own checks
# ------------------------------------------------------------------

TIMING_CMD   = laypnr -threads $(THREADS) -no_splash -exit
GATE_SIM_CMD = poppy sim -nospecify $(SIM_DEFINES) --timescale 1ns/1ps

# A check passes only on exit status 0 together with its own PASS line.

# $(call timing_check,SCRIPT,LOG)
define timing_check
	$(TIMING_CMD) $(1) > $(2) 2>&1; status=$$?; \
	grep -v -E '^\[INFO |^(read|wrote) |^generated-by' $(2); \
	grep -q '^PASS:' $(2) || { grep -q '^FAIL:' $(2) || echo "FAIL: $(1) gave no verdict, see $(2)"; status=1; }; \
	exit $$status
endef

# $(call gate_sim,TOP,FILES,PLUSARGS,LOG)
define gate_sim
	$(GATE_SIM_CMD) $(2) --top $(1) $(3) > $(4) 2>&1; status=$$?; \
	tail -n 30 $(4); \
	grep -q '^PASS:' $(4) || { grep -q 'FAIL:' $(4) || echo "FAIL: $(1) gave no verdict, see $(4)"; status=1; }; \
	exit $$status
endef

UNIT_SIM_CMD = poppy sim --timescale 1ns/1ps --seed 1

# $(call unit_sim,TOP,FILES,LOG)
define unit_sim
	$(UNIT_SIM_CMD) $(2) --top $(1) > $(3) 2>&1; status=$$?; \
	tail -n 30 $(3); \
	grep -q '^PASS:' $(3) || { grep -q 'FAIL:' $(3) || echo "FAIL: $(1) gave no verdict, see $(3)"; status=1; }; \
	exit $$status
endef
