# ------------------------------------------------------------------
# eqcheck.mk  equivalence check of a netlist against the RTL
# ------------------------------------------------------------------

EQCHECK_RTL     ?= $(wildcard rtl/*.sv)

EQCHECK_CLOCKS        ?= clk ring_clk
EQCHECK_SCAN          ?= auto
EQCHECK_SCAN_CELLS    ?= sg13g2_sdf
EQCHECK_SCAN_ENABLE   ?= scan_en
EQCHECK_SCAN_OUTPUTS  ?= scan_out
EQCHECK_GOLDEN_X      ?= free
EQCHECK_WALL          ?= 1800
EQCHECK_MEMORY        ?= 16
EQCHECK_THREADS       ?= 8

EQCHECK_SETTINGS = \
	EQCHECK_CLOCKS="$(EQCHECK_CLOCKS)" \
	EQCHECK_SCAN="$(EQCHECK_SCAN)" \
	EQCHECK_SCAN_CELLS="$(EQCHECK_SCAN_CELLS)" \
	EQCHECK_SCAN_ENABLE="$(EQCHECK_SCAN_ENABLE)" \
	EQCHECK_SCAN_OUTPUTS="$(EQCHECK_SCAN_OUTPUTS)" \
	EQCHECK_GOLDEN_X="$(EQCHECK_GOLDEN_X)" \
	EQCHECK_WALL="$(EQCHECK_WALL)" \
	EQCHECK_MEMORY="$(EQCHECK_MEMORY)" \
	EQCHECK_THREADS="$(EQCHECK_THREADS)"

# $(call equivalence_check,RUN_DIR,NETLIST,STAGES_DIR)
define equivalence_check
	$(EQCHECK_SETTINGS) bash tools/eqcheck.sh $(1) $(2) $(3) $(EQCHECK_RTL)
endef
