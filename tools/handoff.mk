# ------------------------------------------------------------------
# handoff.mk  layout tool command for the partition views
# ------------------------------------------------------------------

HANDOFF_THREADS ?= 4
HANDOFF_CMD      = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit

# $(call handoff_view,STEP,CORNER,LOG)
define handoff_view
	HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_CMD) -log $(3) flow/handoff.tcl > /dev/null 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# $(call model_check,STEP,CORNER,LOG)
define model_check
	COMPARE_STEP=$(1) COMPARE_CORNER=$(2) $(HANDOFF_CMD) -log $(3) flow/compare_models.tcl > /dev/null 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING) |^(read|wrote) |^generated-by' $(3); exit $$status
endef
