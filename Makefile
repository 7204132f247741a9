# ------------------------------------------------------------------
# Makefile  model, tests, layout stages and sign-off of evenlode-rxb
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

# LEVEL picks the released block or its two-engine derivative. Each
# level has its own design description, layout settings, sign-off
# configuration and build folder.
LEVEL ?= evenlode_rxb
export LEVEL

DESIGN_JSON_evenlode_rxb      = design.json
DESIGN_JSON_evenlode_rxb_dual = designs/evenlode_rxb_dual.json
BUILD_DIR_evenlode_rxb        = build
BUILD_DIR_evenlode_rxb_dual   = build/dual

# Benches of the whole block pick the derivative's top by these
SIM_DEFINES_evenlode_rxb      =
SIM_DEFINES_evenlode_rxb_dual = -DRXB_TOP=evenlode_rxb_dual -DRXB_DUAL

DESIGN_JSON = $(DESIGN_JSON_$(LEVEL))
SIM_DEFINES = $(SIM_DEFINES_$(LEVEL))
BUILD_DIR   = $(BUILD_DIR_$(LEVEL))
ifeq ($(DESIGN_JSON),)
$(error LEVEL $(LEVEL) is not a level of this block)
endif

FLOW_DIR       = $(BUILD_DIR)/flow
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_OUT    = $(BUILD_DIR)/signoff

include tools/tools.mk
include model/model.mk
include tools/eqcheck.mk
include tools/reset_x.mk
include tools/bench_x.mk
include tools/checks.mk
include tools/handoff.mk
include tests/timing_loop/timing_loop.mk
include tests/ring_status/ring_status.mk
include tests/bench_x/bench_x.mk

# ------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------

RTL_FILES     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FLOW_SETTINGS  = flow/settings.tcl flow/levels/$(LEVEL).tcl
EQCHECK_RTL    = $(RTL_FILES)
FLOW_SDC       = $(wildcard constraints/*.sdc)

# The checks, views and sign-off read the flow's own layout, and run the
# flow's scripts with its folder as their build folder.
LAYOUT_DIR = $(FLOW_DIR)
LAYOUT_ENV = FLOW_DIR=$(LAYOUT_DIR)

.PHONY: synth floorplan place cts grt route eco final gds picture placed_paths report_path check_floorplan check_final \
	report_clocks route_check redo-cts redo-grt redo-route redo-eco redo-final

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/layout.png

# Each stage depends on a digest of its scripts, settings and sources,
# which is written again only when their content changes, so that a
# file saved again unchanged rebuilds nothing.
INPUTS_DIR = $(FLOW_DIR)/inputs

$(INPUTS_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(INPUTS_DIR)/synth.sha: $(RTL_FILES) tools/synth.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/floorplan.sha: flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
	$(FLOW_SETTINGS)
$(INPUTS_DIR)/place.sha: flow/place.tcl flow/sram_registers.tcl flow/scan_stitch.tcl flow/report_regions.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/cts.sha: flow/cts.tcl flow/corners.tcl flow/modes.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/grt.sha: flow/global_route.tcl flow/corners.tcl flow/modes.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/route.sha: flow/detail_route.tcl flow/corners.tcl flow/modes.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/eco.sha: flow/eco.tcl flow/corners.tcl flow/extracted.tcl flow/scale_spef.py flow/modes.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
$(INPUTS_DIR)/final.sha: flow/final.tcl flow/report_apriori.tcl flow/corners.tcl flow/extracted.tcl flow/scale_spef.py flow/modes.tcl $(FLOW_SETTINGS) \
	$(FLOW_SDC)
$(INPUTS_DIR)/gds.sha: flow/gds.py $(FLOW_SETTINGS)

$(FLOW_DIR)/1_synth.v: $(INPUTS_DIR)/synth.sha
	$(call synthesize,$(FLOW_DIR),$(RTL_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(INPUTS_DIR)/floorplan.sha
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.log)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/scan_chains.txt &: $(FLOW_DIR)/2_floorplan.odb \
		$(INPUTS_DIR)/place.sha
	$(call layout,flow/place.tcl,$(FLOW_DIR)/3_place.log)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(INPUTS_DIR)/cts.sha
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(INPUTS_DIR)/grt.sha
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/5_1_grt.log)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb $(INPUTS_DIR)/route.sha
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/5_route.log)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_route.odb $(INPUTS_DIR)/eco.sha
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/5_2_eco.log)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/5_2_eco.odb $(INPUTS_DIR)/final.sha
	$(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(INPUTS_DIR)/gds.sha
	klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -n 20 $(FLOW_DIR)/gds.log; exit 1; }

# Each stage again from the database that the last run left
redo-cts:
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/4_cts.log)
redo-grt:
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/5_1_grt.log)
redo-route:
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/5_route.log)
redo-eco:
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/5_2_eco.log)
redo-final:
	$(call layout,flow/final.tcl,$(FLOW_DIR)/6_final.log)

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# The README's pictures are committed; make layout_picture makes the
# level's again
LAYOUT_PICTURE_evenlode_rxb      = doc/images/layout.png
LAYOUT_PICTURE_evenlode_rxb_dual = doc/images/layout_dual.png

.PHONY: layout_picture
layout_picture: $(LAYOUT_DIR)/final.def flow/picture.tcl
	mkdir -p doc/images
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(LAYOUT_PICTURE_$(LEVEL)) PICTURE_RESOLUTION=4.0 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_doc.log 2>&1

# Placed timing with the a-priori reads and the frame load of each
# engine, as the outline was judged by
placed_paths: $(FLOW_DIR)/3_place.odb flow/trial.tcl flow/report_apriori.tcl flow/report_load.tcl
	$(call layout,flow/trial.tcl,$(FLOW_DIR)/trial.log)
	grep -v -E '^\[(INFO|WARNING) |^(read|wrote) |^generated-by' $(FLOW_DIR)/trial.log

# One path on the final layout at both corners, from PATH_FROM to
# PATH_TO (pins; write a dollar sign in a name as a wildcard)
report_path: $(LAYOUT_DIR)/6_final.odb flow/report_path.tcl
	test -n "$(PATH_FROM)" -a -n "$(PATH_TO)"
	$(LAYOUT_ENV) PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' $(call layout,flow/report_path.tcl,$(LAYOUT_DIR)/report_path.log)
	sed -n '/^Startpoint/,/slack/p' $(LAYOUT_DIR)/report_path.log

check_floorplan: $(FLOW_DIR)/3_place.def
	CHECK_DEF=$(FLOW_DIR)/3_place.def openroad -no_splash -exit flow/check_floorplan.tcl

check_final: $(LAYOUT_DIR)/final.def
	CHECK_DEF=$(LAYOUT_DIR)/final.def openroad -no_splash -exit flow/check_floorplan.tcl

# Skew and insertion delay, one corner a session
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb

report_clocks: $(CLOCK_DB) flow/report_clocks.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=slow $(call layout,flow/report_clocks.tcl,$(FLOW_DIR)/clocks_slow.log)
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=fast $(call layout,flow/report_clocks.tcl,$(FLOW_DIR)/clocks_fast.log)

route_check: $(FLOW_DIR)/6_final.odb flow/route_check.py
	python3 flow/route_check.py $(FLOW_DIR) signoff/pending

# Share of each layer's tracks that the routes fill, from which the
# derivative's global-routing adjustments are derived
route_fill: $(LAYOUT_DIR)/final.def
	python3 flow/route_fill.py $(LAYOUT_DIR)/final.def

.PHONY: all ci bench mutants function early signoff signoff-level equivalence equivalence_final route_fill

all: place picture

# ------------------------------------------------------------------
# Reset X check
# ------------------------------------------------------------------

RESET_X_DIR   = $(BUILD_DIR)/reset_x
RESET_X_BENCH = tests/reset_x/rxb_reset_x_tb.sv
KIT_VERILOG   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS    = $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: reset_x reset_x_netlist

reset_x: $(RTL_FILES) $(RESET_X_BENCH)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(KIT_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/rtl.f
	$(call reset_x,$(RESET_X_DIR)/rtl.f,$(RESET_X_DIR)/rtl.log)

reset_x_netlist: $(FLOW_DIR)/1_synth.v $(RESET_X_BENCH)
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(FLOW_DIR)/1_synth.v $(KIT_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/netlist.f
	$(call reset_x,$(RESET_X_DIR)/netlist.f,$(RESET_X_DIR)/netlist.log)

# ------------------------------------------------------------------
# Ring reset sweep
# ------------------------------------------------------------------

RING_RESET_DIR   = $(BUILD_DIR)/ring_reset
RING_RESET_BENCH = tests/ring_reset/ring_reset_tb.sv
RING_RESET_RTL  ?= $(filter rtl/rxb_sync.sv rtl/rxb_ring%,$(RTL_FILES))

.PHONY: ring_reset

ring_reset: $(RING_RESET_RTL) $(RING_RESET_BENCH)
	mkdir -p $(RING_RESET_DIR)
	$(call unit_sim,ring_reset_tb,$(RING_RESET_RTL) $(RING_RESET_BENCH),$(RING_RESET_DIR)/ring_reset.log)

# ------------------------------------------------------------------
# Loop report, current density and scan shift
# ------------------------------------------------------------------

.PHONY: loops loops_bad current scan_shift

# These checks read what the layout and sign-off have left and never
# start a stage themselves.

# ------------------------------------------------------------------
# State-metric loops
# ------------------------------------------------------------------

# The report reads final.def where it exists, else 3_place.def, and
# takes LOOPS_DEF, LOOPS_SDC, LOOPS_SPEF and LOOPS_REPORT from the
# environment.
loops:
	$(LAYOUT_ENV) $(call timing_check,flow/report_loops.tcl,$(LAYOUT_DIR)/loops.log)

# The same report with a multicycle path planted on one loop register
# must fail.
loops_bad:
	$(LAYOUT_ENV) LOOPS_SDC=tests/cases/loop_exception.sdc LOOPS_REPORT=$(LAYOUT_DIR)/loops_bad.rpt \
		$(TIMING_CMD) flow/report_loops.tcl > $(LAYOUT_DIR)/loops_bad.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(LAYOUT_DIR)/loops_bad.log

# ------------------------------------------------------------------
# Drop fed at the chip's TopMetal2 crossings
# ------------------------------------------------------------------

# The pitch of the chip's TopMetal2 straps of each net, as the
# integration notes give it
IR_PITCH ?= 200

.PHONY: ir_crossings

ir_crossings: $(LAYOUT_DIR)/6_final.odb flow/ir_crossings.tcl
	$(LAYOUT_ENV) IR_PITCH=$(IR_PITCH) $(call layout,flow/ir_crossings.tcl,$(LAYOUT_DIR)/ir_crossings.log)
	cat $(LAYOUT_DIR)/ir_crossings/summary.txt

# ------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------

CURRENT_RUN ?= $(SIGNOFF_OUT)/full

current:
	python3 flow/check_current.py --run $(CURRENT_RUN)

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_LOG     ?= $(LAYOUT_DIR)/scan_shift.log

scan_shift:
	$(call gate_sim,scan_shift_tb,$(KIT_MODELS) $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv,+chains=$(SCAN_CHAINS),$(SCAN_LOG))

# ------------------------------------------------------------------
# Proof of the surviving loader mutant
# ------------------------------------------------------------------

# The frame loader against a copy with the mutant, from reset with
# every input of the loader free. The second run is a mutant that the
# decoded order shows, which the proof must refuse.
.PHONY: mutant_proof mutant_proof_bad mutant_proof_carrier_eqcheck

MUTANT_PROOF  = EQCHECK_THREADS=$(EQCHECK_THREADS) bash tools/mutant_proof.sh
CARRIER_PROOF = bash tests/mutant_proof/carrier_proof.sh

mutant_proof:
	$(MUTANT_PROOF) build/mutant_proof/fill_buffer tests/mutant_proof/fill_buffer.sed
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_cos_value tests/mutant_proof/cos_value.sed free
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_phase_sum_late tests/mutant_proof/phase_sum.sed late
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_phase_sum_hold tests/mutant_proof/phase_sum.sed hold

# The equivalence checker left both carrier mutants undecided within its
# budget, so their proofs run on SymbiYosys; this repeats that attempt.
mutant_proof_carrier_eqcheck:
	$(MUTANT_PROOF) build/mutant_proof/carrier_eqcheck_cos_value tests/mutant_proof/cos_value.sed carrier_top

mutant_proof_bad:
	$(MUTANT_PROOF) build/mutant_proof/disp_engine tests/mutant_proof/disp_engine.sed; test $$? -eq 1
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_mix_q tests/mutant_proof/mix_q.sed free; test $$? -eq 1
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_mix_q_hold tests/mutant_proof/mix_q.sed hold; test $$? -eq 1
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_mix_q_late tests/mutant_proof/mix_q.sed late; test $$? -eq 1
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_integral tests/mutant_proof/integral.sed free; test $$? -eq 1
	$(CARRIER_PROOF) build/mutant_proof/carrier_proof_phase_sum_free tests/mutant_proof/phase_sum.sed free; test $$? -eq 1

# ------------------------------------------------------------------
# Partition hand-off
# ------------------------------------------------------------------

HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_WORK    = $(BUILD_DIR)/handoff_work
HANDOFF_SPEF    = $(SIGNOFF_OUT)/full/parasitics
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODELS  = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_SDC     = $(HANDOFF_DIR)/sdc/func.sdc $(HANDOFF_DIR)/sdc/shift.sdc $(HANDOFF_DIR)/sdc/capture.sdc

.PHONY: handoff

handoff: $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).v \
	$(HANDOFF_SDC) $(HANDOFF_DIR)/$(LEVEL)_pins.txt $(HANDOFF_DIR)/$(LEVEL)_loops.rpt \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/spef/%.spef) \
	$(HANDOFF_MODELS:%=$(HANDOFF_DIR)/lib/$(LEVEL)_%.lib)

$(HANDOFF_DIR)/$(LEVEL).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL)_pins.txt: $(LAYOUT_DIR)/final.def flow/pin_list.py
	mkdir -p $(@D)
	python3 flow/pin_list.py $< $@

$(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_SDC) &: $(LAYOUT_DIR)/6_final.odb flow/handoff.tcl flow/corners.tcl \
		flow/abstract_lef.py $(FLOW_SETTINGS) $(FLOW_SDC)
	mkdir -p $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_SDC) $(HANDOFF_WORK)/abstract.lef
	$(LAYOUT_ENV) $(call handoff_view,abstract,all,$(HANDOFF_WORK)/abstract.log)
	python3 flow/abstract_lef.py $(HANDOFF_WORK)/abstract.lef $(HANDOFF_DIR)/$(LEVEL).lef
	for file in $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_SDC); do test -s $$file || { echo "handoff: $$file not written"; exit 1; }; done

# Sign-off's parasitics where that run left them; a later sign-off's
# parasitics replace views that were extracted before it
$(HANDOFF_DIR)/spef/%.spef: $(LAYOUT_DIR)/6_final.odb $(wildcard $(HANDOFF_SPEF)/*.spef)
	mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@
	if [ -f $(HANDOFF_SPEF)/$*.spef ]; then cp $(HANDOFF_SPEF)/$*.spef $@; \
	else $(LAYOUT_ENV) $(call handoff_view,extract,$*,$(HANDOFF_WORK)/extract_$*.log); fi
	test -s $@ || { echo "handoff: $@ not written"; exit 1; }

$(HANDOFF_WORK)/func_model.sdc: $(HANDOFF_DIR)/sdc/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/lib/$(LEVEL)_%.lib: $(HANDOFF_DIR)/spef/%.spef $(HANDOFF_WORK)/func_model.sdc flow/handoff.tcl \
		$(FLOW_SETTINGS)
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) $(call handoff_view,model,$*,$(HANDOFF_WORK)/model_$*.log)
	test -s $@ || { echo "handoff: $@ not written"; exit 1; }

# State-metric loops on the slow-corner parasitics of the hand-off
$(HANDOFF_DIR)/$(LEVEL)_loops.rpt: $(LAYOUT_DIR)/final.def $(HANDOFF_DIR)/spef/slow_1p08V_125C.spef \
		flow/report_loops.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@
	$(LAYOUT_ENV) LOOPS_DEF=$(LAYOUT_DIR)/final.def LOOPS_SPEF=$(HANDOFF_DIR)/spef/slow_1p08V_125C.spef LOOPS_REPORT=$@ \
		$(call timing_check,flow/report_loops.tcl,$(HANDOFF_WORK)/loops.log)

# ------------------------------------------------------------------
# Hand-off view checks
# ------------------------------------------------------------------

VIEWS_DIR   = $(HANDOFF_WORK)/views
COMPARE_DIR = $(HANDOFF_WORK)/compare
HANDOFF_LEF = $(HANDOFF_DIR)/$(LEVEL).lef
CHECK_LEF   = python3 flow/check_views.py --def $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v \
              --pins $(HANDOFF_DIR)/$(LEVEL)_pins.txt

.PHONY: check_views check_lef check_models check_views_bad

# The LEF abstract against the layout, then the Liberty models against
# the flat timing; make -k shows both where the first fails.
check_views: check_lef check_models

check_lef: $(HANDOFF_LEF) $(HANDOFF_DIR)/$(LEVEL)_pins.txt $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v \
		flow/check_views.py $(FLOW_SETTINGS)
	$(CHECK_LEF) --lef $(HANDOFF_LEF)

check_models: $(HANDOFF_MODELS:%=$(HANDOFF_DIR)/lib/$(LEVEL)_%.lib) $(HANDOFF_SDC) \
		$(HANDOFF_MODELS:%=$(HANDOFF_DIR)/spef/%.spef) $(LAYOUT_DIR)/final.v flow/compare_models.tcl
	mkdir -p $(COMPARE_DIR)
	$(LAYOUT_ENV) $(call model_check,flat,slow_1p08V_125C,$(COMPARE_DIR)/flat_slow.log)
	$(LAYOUT_ENV) $(call model_check,model,slow_1p08V_125C,$(COMPARE_DIR)/model_slow.log)
	$(LAYOUT_ENV) $(call model_check,flat,fast_1p32V_m40C,$(COMPARE_DIR)/flat_fast.log)
	$(LAYOUT_ENV) $(call model_check,model,fast_1p32V_m40C,$(COMPARE_DIR)/model_fast.log)
	$(LAYOUT_ENV) $(call model_check,verdict,all,$(COMPARE_DIR)/verdict.log)

# Each check on a spoilt copy of its input: it must fail, with the
# fault named.
check_views_bad: $(HANDOFF_LEF) $(HANDOFF_DIR)/lib/$(LEVEL)_slow_1p08V_125C.lib
	mkdir -p $(VIEWS_DIR)/compare
	awk '/^  PIN chip_out$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 10; $$5 += 10} /^  END chip_out$$/ {pin = 0} {print}' \
		$(HANDOFF_LEF) > $(VIEWS_DIR)/pin_moved.lef
	sed '/^  OBS$$/a\    LAYER Metal4 ;\n      RECT 2100 1500 2110 1510 ;' $(HANDOFF_LEF) > $(VIEWS_DIR)/notch_obstruction.lef
	sed '/^  PIN dec_valid$$/,/^  END dec_valid$$/d' $(HANDOFF_LEF) > $(VIEWS_DIR)/pin_missing.lef
	sed '/^    LAYER Metal1 ;$$/,/^    LAYER Metal2 ;$$/{/RECT/d}' $(HANDOFF_LEF) > $(VIEWS_DIR)/metal1_open.lef
	$(CHECK_LEF) --lef $(VIEWS_DIR)/pin_moved.lef > $(VIEWS_DIR)/pin_moved.log; test $$? -eq 1
	grep -F 'FAIL: pin chip_out: LEF' $(VIEWS_DIR)/pin_moved.log
	$(CHECK_LEF) --lef $(VIEWS_DIR)/notch_obstruction.lef > $(VIEWS_DIR)/notch_obstruction.log; test $$? -eq 1
	grep -F 'OBS Metal4 (2100.000 1500.000 2110.000 1510.000)' $(VIEWS_DIR)/notch_obstruction.log
	$(CHECK_LEF) --lef $(VIEWS_DIR)/pin_missing.lef > $(VIEWS_DIR)/pin_missing.log; test $$? -eq 1
	grep -F 'FAIL: port dec_valid is missing from the LEF' $(VIEWS_DIR)/pin_missing.log
	$(CHECK_LEF) --lef $(VIEWS_DIR)/metal1_open.lef > $(VIEWS_DIR)/metal1_open.log; test $$? -eq 1
	grep -F 'not under the Metal1 obstruction' $(VIEWS_DIR)/metal1_open.log | tail -n 1
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		start = text.index("timing_type : setup_rising", text.index("pin(\"dec_ready\")")); end = text.index("pin(", start); \
		shift = lambda match: "%.5f" % (float(match.group()) + 0.1); \
		sys.stdout.write(text[:start] + re.sub(r"-?\d+\.\d+", shift, text[start:end]) + text[end:])' \
		$(HANDOFF_DIR)/lib/$(LEVEL)_slow_1p08V_125C.lib > $(VIEWS_DIR)/$(LEVEL)_slow_1p08V_125C.lib
	$(LAYOUT_ENV) COMPARE_DIR=$(VIEWS_DIR)/compare $(call model_check,flat,slow_1p08V_125C,$(VIEWS_DIR)/flat_slow.log)
	$(LAYOUT_ENV) COMPARE_DIR=$(VIEWS_DIR)/compare COMPARE_LIB=$(VIEWS_DIR)/$(LEVEL)_slow_1p08V_125C.lib \
		$(call model_check,model,slow_1p08V_125C,$(VIEWS_DIR)/model_slow.log)
	($(LAYOUT_ENV) COMPARE_DIR=$(VIEWS_DIR)/compare COMPARE_CORNERS=slow_1p08V_125C \
		$(call model_check,verdict,all,$(VIEWS_DIR)/verdict.log)) > /dev/null; test $$? -eq 1
	grep -F 'FAIL: slow_1p08V_125C dec_*' $(VIEWS_DIR)/verdict.log

# ------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------

# SIGNOFF_JOBS pins the cores that a sign-off run takes, as continuous
# integration does; by default it takes the machine.
SIGNOFF_JOBS ?=
SIGNOFF_RUN   = signoff run $(SIGNOFF_CONFIG) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF_RUN) --only mutants --out $(SIGNOFF_OUT)/mutants

function:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF_RUN) --early $(FLOW_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

# A netlist against the RTL: by default the synthesized one, or any
# other given as NETLIST, such as a placed or routed one
EQUIVALENCE_DIR ?= $(BUILD_DIR)/equivalence
NETLIST         ?= $(FLOW_DIR)/1_synth.v

equivalence:
	$(call equivalence_check,$(EQUIVALENCE_DIR)/run,$(NETLIST),$(FLOW_DIR)/stages)

# The last netlist of the flow against the RTL
equivalence_final: $(LAYOUT_DIR)/final.v
	$(call equivalence_check,$(EQUIVALENCE_DIR)/final,$(LAYOUT_DIR)/final.v,$(FLOW_DIR)/stages)

# SIGNOFF_ARGS=--record writes the run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=

# make signoff rebuilds and signs off each level in turn, one whole
# sign-off at a time; make signoff-level does the level that LEVEL names.
SIGNOFF_LEVELS ?= evenlode_rxb evenlode_rxb_dual

signoff:
	for level in $(SIGNOFF_LEVELS); do $(MAKE) LEVEL=$$level signoff-level || exit 1; done

signoff-level: $(LAYOUT_DIR)/final.gds
	$(SIGNOFF_RUN) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Both levels run side by side, each at its own pinned thread count,
# most of the machine's 15 cores going to the derivative. Each level
# writes its own log, which is shown where the level fails.
CI_THREADS_evenlode_rxb      = 6
CI_THREADS_evenlode_rxb_dual = 9
CI_LEVELS                    = evenlode_rxb evenlode_rxb_dual

# The checks of one level; the model's checks, the timing loop's unit bench,
# ring_reset and mutant_proof are of units that both levels share, so they
# run with the released one. The four-state bench's bad input shows at the
# derivative's ports, and runs with it.
CI_CHECKS = function place check_floorplan early route_check check_final equivalence_final \
	scan_shift reset_x bench_x loops
CI_DUAL   = bench_x_bad
CI_SHARED = model-check t4b-check t4b-check-bad timing-check timing-check-bad timing-crossing-trial timing_loop timing_loop_mutant timing_loop_band_mutants timing_loop_move_mutants ring_reset ring_status ring_status_bad ring_status_mutant timing_loop_mutant_98 mutant_proof

.PHONY: ci ci-level $(CI_LEVELS:%=ci-%)

ci:
	$(MAKE) -j 2 $(CI_LEVELS:%=ci-%)

$(CI_LEVELS:%=ci-%): ci-%:
	mkdir -p $(BUILD_DIR_$*)
	start=$$(date +%s); \
	$(MAKE) -j 1 LEVEL=$* THREADS=$(CI_THREADS_$*) EQCHECK_THREADS=$(CI_THREADS_$*) \
		SIGNOFF_JOBS=$(CI_THREADS_$*) BENCH_X_JOBS=$$(( $(CI_THREADS_$*) / 2 )) ci-level \
		$(if $(filter evenlode_rxb,$*),CI_EXTRA="$(CI_SHARED)") \
		$(if $(filter evenlode_rxb_dual,$*),CI_EXTRA="$(CI_DUAL)") > $(BUILD_DIR_$*)/ci.log 2>&1; status=$$?; \
	echo "ci: $* ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 60 $(BUILD_DIR_$*)/ci.log; fi; \
	exit $$status

ci-level: $(CI_CHECKS) $(CI_EXTRA)
