# ------------------------------------------------------------------
# tools.mk  synthesis and layout tool commands
# ------------------------------------------------------------------

THREADS    ?= 8
FLOW_DIR   ?= build/flow

SYNTH_CMD   = gatesyn tools/synth.tcl
LAYOUT_CMD  = laypnr -threads $(THREADS) -no_splash -exit

# $(call synthesize,OUT_DIR,FILES)
define synthesize
	mkdir -p $(1)
	$(SYNTH_CMD) $(1) $(2) > $(1)/1_synth.log 2>&1 || { tail -n 30 $(1)/1_synth.log; exit 1; }
endef

# $(call layout,SCRIPT,LOG)
define layout
	$(LAYOUT_CMD) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }
endef
