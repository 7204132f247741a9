# ------------------------------------------------------------------
# reset_x.mk  simulator command of the reset X check
# ------------------------------------------------------------------

RESET_X_SIM = poppy sim -DFUNCTIONAL $(SIM_DEFINES) --timescale 1ns/1ps -nospecify --top rxb_reset_x_tb --seed 1 --threads 4

# $(call reset_x,FILE_LIST,LOG)
define reset_x
	$(RESET_X_SIM) -f $(1) > $(2) 2>&1 || { grep -v '^ERROR' $(2) | tail -n 4; grep -m 10 '^ERROR' $(2); exit 1; }
	tail -n 1 $(2)
endef
