# Newburgh-RFP build

SHELL := /bin/bash
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/newburgh
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/newburgh/base
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/newburgh/base
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/newburgh/base

# sources, from the design description
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(DESIGN_FILES))
SDC_FILE ?= $(CURDIR)/flow/sdc/func.sdc

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SRAM_LIB_DIR=$(abspath $(BUILD)/lib)

# The SRAM's Liberty gives the A_DOUT load limit in farads (6.4e-14) in a file whose unit is the
# pF, which stops the resizer. The flow reads a copy with 0.064, the last load of its own tables.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_LIBS := $(foreach corner,$(SRAM_CORNERS),$(BUILD)/lib/$(SRAM)_$(corner).lib)
$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< >$@
	grep -q 'max_capacitance  : "0.064"' $@

# inputs of each stage
SCRIPTS := flow/scripts
SYNTH_INPUTS := $(VERILOG_FILES) $(SDC_FILE) design.json flow/config.mk flow/synth.mk $(SCRIPTS)/synth.tcl \
	$(SRAM_LIBS)
FLOORPLAN_INPUTS := $(BUILD)/synth.stamp flow/floorplan.mk $(addprefix $(SCRIPTS)/,geometry.tcl pad_ring.tcl \
	make_tracks.tcl fastroute.tcl floorplan_post.tcl macro_place.tcl keep_outs.tcl root_gates.tcl pdn.tcl pdn_post.tcl)
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan.stamp flow/place.mk $(SCRIPTS)/scan_stitch.tcl
PLACE_INPUTS := $(BUILD)/global_place.stamp
CTS_INPUTS := $(BUILD)/place.stamp flow/cts.mk flow/sdc/flow.sdc $(addprefix $(SCRIPTS)/,clock_trunk.tcl \
	clock_fanout.tcl clock_balance.tcl clock_common.tcl clock_report.tcl cts_post.tcl)
GRT_INPUTS := $(BUILD)/cts.stamp flow/route.mk $(SCRIPTS)/global_route_pre.tcl
ROUTE_INPUTS := $(BUILD)/grt.stamp
ECO_INPUTS := $(BUILD)/route.stamp flow/eco.mk flow/route.mk flow/sdc/flow.sdc flow/sdc/func.sdc flow/sdc/shift.sdc \
	flow/sdc/capture.sdc \
	$(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl eco_clock.tcl eco_hold_pins.tcl eco_repair.tcl eco_common.tcl \
	eco_second.tcl clock_fanout.tcl clock_balance.tcl clock_common.tcl global_route_pre.tcl) flow/cts.mk
ECO3_INPUTS := $(BUILD)/eco.stamp flow/eco3.mk flow/sdc/flow.sdc $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl \
	eco_common.tcl clock_common.tcl eco_third.tcl global_route_pre.tcl)
FINAL_INPUTS := $(BUILD)/eco3.stamp $(SCRIPTS)/fill.py

.PHONY: all synth floorplan global_place place cts grt route eco eco3 final ci-flow ci check-floorplan picture signoff \
	clean FORCE
.DEFAULT_GOAL := all
all: final

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco3: $(BUILD)/eco3.odb
final: $(BUILD)/final.gds
ci-flow: $(BUILD)/place.odb check-floorplan

# A stage reruns only when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when the hash differs.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(CURDIR)/||' >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/synth.stamp: $(SYNTH_INPUTS)
$(BUILD)/floorplan.stamp: $(FLOORPLAN_INPUTS)
$(BUILD)/global_place.stamp: $(GLOBAL_PLACE_INPUTS)
$(BUILD)/place.stamp: $(PLACE_INPUTS)
$(BUILD)/cts.stamp: $(CTS_INPUTS)
$(BUILD)/grt.stamp: $(GRT_INPUTS)
$(BUILD)/route.stamp: $(ROUTE_INPUTS)
$(BUILD)/eco.stamp: $(ECO_INPUTS)
$(BUILD)/eco3.stamp: $(ECO3_INPUTS)
$(BUILD)/final.stamp: $(FINAL_INPUTS)

# Run one stage of the flow: restore its input database, run the ORFS steps, keep the result.
# $(1) stage, $(2) input stage, $(3) ORFS steps, $(4) ORFS result, $(5) ORFS constraints
define run_stage
	@mkdir -p $(RESULTS) $(BUILD)
	@echo "== $(1)"
	$(if $(2),cp $(BUILD)/$(2).odb $(RESULTS)/$(ORFS_ODB_$(2)).odb)
	$(if $(2),cp $(BUILD)/$(2).sdc $(RESULTS)/$(ORFS_SDC_$(2)).sdc)
	@start=$$(date +%s); \
	$(ORFS) $(3) && \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
	cp $(RESULTS)/$(4).odb $(BUILD)/$(1).odb
	cp $(RESULTS)/$(5).sdc $(BUILD)/$(1).sdc
endef
ORFS_ODB_synth := 1_synth
ORFS_SDC_synth := 1_synth
ORFS_ODB_floorplan := 2_floorplan
ORFS_SDC_floorplan := 2_floorplan
ORFS_ODB_global_place := 3_3_place_gp
ORFS_SDC_global_place := 2_floorplan
ORFS_ODB_place := 3_place
ORFS_SDC_place := 3_place
ORFS_ODB_cts := 4_cts
ORFS_SDC_cts := 4_cts
ORFS_ODB_grt := 5_1_grt
ORFS_SDC_grt := 5_1_grt
ORFS_ODB_route := 5_route
ORFS_SDC_route := 5_route
ORFS_ODB_eco := 5_route
ORFS_SDC_eco := 5_route
ORFS_ODB_eco3 := 5_route
ORFS_SDC_eco3 := 5_route

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run_stage,synth,,do-yosys-canonicalize do-yosys do-1_synth,1_synth,1_synth)
	cp $(RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp $(BUILD)/synth.v
	$(call run_stage,floorplan,synth,do-floorplan,2_floorplan,2_floorplan)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp $(BUILD)/floorplan.odb
	$(call run_stage,global_place,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp,2_floorplan)
	cp $(RESULTS)/chains.txt $(BUILD)/chains.txt

$(BUILD)/place.odb: $(BUILD)/place.stamp $(BUILD)/global_place.odb
	$(call run_stage,place,global_place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place,3_place)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp $(BUILD)/place.odb
	$(call run_stage,cts,place,do-cts,4_cts,4_cts)

$(BUILD)/grt.odb: $(BUILD)/grt.stamp $(BUILD)/cts.odb
	$(call run_stage,grt,cts,do-5_1_grt,5_1_grt,5_1_grt)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/5_1_grt.log >$(BUILD)/congestion.txt
	cat $(BUILD)/congestion.txt

# detailed routing with antenna repair, then filler cells
$(BUILD)/route.odb: $(BUILD)/route.stamp $(BUILD)/grt.odb
	$(call run_stage,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route,5_route)

# Repair rounds on the routed database. The first extracts it, balances the clock leaves on the
# routed arrivals, lists the shift hold misses at the fast corner, then repairs slew,
# capacitance, setup and hold and routes the whole design again. The second extracts that
# result, lists the shift hold misses again, upsizes the drivers of pins over a slew or
# capacitance limit, repairs hold, and routes only the nets that it changed.
include flow/eco.mk
ECO_WORK := $(abspath $(BUILD)/eco_work)
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
ECO_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(abspath $(BUILD)/lib/$(SRAM)_slow_1p08V_125C.lib)
ECO_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(abspath $(BUILD)/lib/$(SRAM)_fast_1p32V_m55C.lib)
CLOCK_MACRO_LEAD := $(shell sed -n 's/^export CLOCK_MACRO_LEAD = //p' flow/cts.mk)
ifeq ($(CLOCK_MACRO_LEAD),)
$(error no CLOCK_MACRO_LEAD in flow/cts.mk)
endif
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/$(SCRIPTS) ECO_WORK=$(ECO_WORK) ECO_SPEF_DIR=$(ECO_WORK) \
	FLOW_SDC_FILE=$(CURDIR)/flow/sdc/flow.sdc MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	CLOCK_MACRO_LEAD=$(CLOCK_MACRO_LEAD)
ECO_OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/route.mk)

# Hold misses of the test modes, which select clk at the in_clk and spi_sck roots and so have hold
# paths that the repair session's func timing does not see: shift at the fast corner, and capture,
# where paths that cross clock domains in operation become paths of clk, at both. Each is timed in
# a session of its own, and the pin lists are merged, keeping each pin's worst slack.
# $(1) database, $(2) folder of its extracted parasitics, $(3) merged list
TEST_HOLD_JOBS := shift:fast capture:fast capture:slow
define test_hold_pins
	for job in $(TEST_HOLD_JOBS); do \
	  mode=$${job%:*}; corner=$${job#*:}; \
	  if [ $$corner = fast ]; then libs="$(ECO_LIBS_fast)"; else libs="$(ECO_LIBS_slow)"; fi; \
	  $(ECO_ENV) ECO_LIBS="$$libs" ECO_SPEF=$(2)/$$corner.spef ECO_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT=$(1) ECO_OUTPUT=$(3).$$mode.$$corner \
	    $(ECO_OPENROAD) $(SCRIPTS)/eco_hold_pins.tcl >$(3).$$mode.$$corner.log 2>&1 \
	    || { tail -20 $(3).$$mode.$$corner.log; exit 1; }; \
	  tail -1 $(3).$$mode.$$corner.log; \
	done; \
	cat $(foreach job,$(TEST_HOLD_JOBS),$(3).$(subst :,.,$(job))) | sort -k2,2g | awk '!seen[$$1]++' >$(3);
endef

$(BUILD)/eco.odb: $(BUILD)/eco.stamp $(BUILD)/route.odb $(SRAM_LIBS)
	@echo "== eco"
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_INPUT=$(BUILD)/route.odb $(ECO_OPENROAD) $(SCRIPTS)/eco_extract.tcl >$(ECO_WORK)/extract.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/extract.log; exit 1; }; \
	$(ECO_ENV) ECO_LIBS_slow="$(ECO_LIBS_slow)" ECO_LIBS_fast="$(ECO_LIBS_fast)" CLOCK_LEAF_NETS=$(RESULTS)/clock_leaf_nets.txt \
	  ECO_INPUT=$(BUILD)/route.odb ECO_OUTPUT=$(ECO_WORK)/clock.odb ECO_NEW_CELLS=$(ECO_WORK)/clock_cells.txt \
	  $(ECO_OPENROAD) $(SCRIPTS)/eco_clock.tcl >$(ECO_WORK)/clock.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/clock.log; exit 1; }; \
	grep -E '^(round|shift round)' $(ECO_WORK)/clock.log; \
	$(call test_hold_pins,$(ECO_WORK)/clock.odb,$(ECO_WORK),$(ECO_WORK)/hold_test.txt) \
	$(ECO_ENV) ECO_LIBS_slow="$(ECO_LIBS_slow)" ECO_LIBS_fast="$(ECO_LIBS_fast)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) \
	  ECO_SHIFT_HOLD=$(ECO_WORK)/hold_test.txt ECO_NEW_CELLS=$(ECO_WORK)/clock_cells.txt \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(ECO_WORK)/clock.odb ECO_OUTPUT=$(ECO_WORK)/eco.odb \
	  ECO_LOG=$(ECO_WORK)/repair.log $(ECO_OPENROAD) $(SCRIPTS)/eco_repair.tcl >$(ECO_WORK)/repair.log 2>&1; \
	status=$$?; grep -E '^(eco:|worst)' $(ECO_WORK)/repair.log; \
	test $$status -eq 0 || { tail -20 $(ECO_WORK)/repair.log; exit 1; }; \
	mkdir -p $(ECO_WORK)/second; \
	$(ECO_ENV) ECO_SPEF_DIR=$(ECO_WORK)/second ECO_INPUT=$(ECO_WORK)/eco.odb $(ECO_OPENROAD) $(SCRIPTS)/eco_extract.tcl \
	  >$(ECO_WORK)/extract2.log 2>&1 || { tail -20 $(ECO_WORK)/extract2.log; exit 1; }; \
	$(call test_hold_pins,$(ECO_WORK)/eco.odb,$(ECO_WORK)/second,$(ECO_WORK)/hold_test2.txt) \
	$(ECO_ENV) ECO_SPEF_DIR=$(ECO_WORK)/second ECO_LIBS_slow="$(ECO_LIBS_slow)" ECO_LIBS_fast="$(ECO_LIBS_fast)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_SHIFT_HOLD=$(ECO_WORK)/hold_test2.txt ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) \
	  ECO_MACRO_LOAD=$(ECO_MACRO_LOAD) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(ECO_WORK)/eco.odb ECO_OUTPUT=$(ECO_WORK)/eco2.odb \
	  ECO_LOG=$(ECO_WORK)/second.log $(ECO_OPENROAD) $(SCRIPTS)/eco_second.tcl >$(ECO_WORK)/second.log 2>&1; \
	status=$$?; grep -E '^(eco2?:|worst)' $(ECO_WORK)/second.log; \
	test $$status -eq 0 || { tail -20 $(ECO_WORK)/second.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
	cp $(BUILD)/route.sdc $(BUILD)/eco.sdc
	cp $(ECO_WORK)/eco2.odb $@

# Last round: extract the second round's result and mend the pins that its route left over a
# limit, and its antennas, routing only what changed.
include flow/eco3.mk
ECO3_WORK := $(abspath $(BUILD)/eco3_work)
$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp $(BUILD)/eco.odb $(SRAM_LIBS)
	@echo "== eco3"
	@rm -rf $(ECO3_WORK) && mkdir -p $(ECO3_WORK)
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_WORK=$(ECO3_WORK) ECO_SPEF_DIR=$(ECO3_WORK) ECO_INPUT=$(BUILD)/eco.odb $(ECO_OPENROAD) \
	  $(SCRIPTS)/eco_extract.tcl >$(ECO3_WORK)/extract.log 2>&1 || { tail -20 $(ECO3_WORK)/extract.log; exit 1; }; \
	$(ECO_ENV) ECO_WORK=$(ECO3_WORK) ECO_SPEF_DIR=$(ECO3_WORK) ECO_LIBS_slow="$(ECO_LIBS_slow)" \
	  ECO_LIBS_fast="$(ECO_LIBS_fast)" \
	  ECO3_ANTENNA_ROUNDS=$(ECO3_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(BUILD)/eco.odb \
	  ECO_OUTPUT=$(ECO3_WORK)/eco3.odb ECO_LOG=$(ECO3_WORK)/third.log $(ECO_OPENROAD) $(SCRIPTS)/eco_third.tcl \
	  >$(ECO3_WORK)/third.log 2>&1; \
	status=$$?; grep -E '^(eco3?:|worst)' $(ECO3_WORK)/third.log; \
	test $$status -eq 0 || { tail -20 $(ECO3_WORK)/third.log; exit 1; }; \
	echo "eco3 $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
	cp $(BUILD)/eco.sdc $(BUILD)/eco3.sdc
	cp $(ECO3_WORK)/eco3.odb $@

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIDE := $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/floorplan.mk))

# Metal fill and the final database and DEF, which ORFS writes before extraction, then the GDS
# with the seal ring in its top cell, and the front-end fill and the rest of the metal fill
# inside the seal ring. The kit's own filler script had not finished its Activ and GatPoly step
# after 27 minutes on this die.
$(BUILD)/final.gds: $(BUILD)/final.stamp $(BUILD)/eco3.odb
	$(call run_stage,final,eco3,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_final,6_final)
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	$(ORFS) do-gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(RESULTS)/6_final.gds -rd output=$(BUILD)/sealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) FILL_THREADS=$(NUM_CORES) klayout -n sg13g2 -zz -r $(SCRIPTS)/fill.py \
	  -rd input=$(BUILD)/sealed.gds -rd output=$@.new
	mv $@.new $@
	rm $(BUILD)/sealed.gds

# Hold the legalized placement to the floorplan targets. Global placement alone still leaves
# cells over the macros.
check-floorplan: $(BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/place.odb flow/config.mk
	@echo "check-floorplan: expecting a failure on tests/cases/floorplan_wrong_layers.mk"
	@if openroad -python -exit scripts/check_floorplan.py $(BUILD)/place.odb tests/cases/floorplan_wrong_layers.mk \
	  >$(BUILD)/check_floorplan_bad.log 2>&1; then echo "check-floorplan: the bad settings passed"; exit 1; fi
	grep -q "FAIL  MAX_ROUTING_LAYER TopMetal1 is Metal5" $(BUILD)/check_floorplan_bad.log

# Run the sign-off groups that need no layout, the flow through placement with its floorplan
# check, and the early constraint and tap checks on the placed design.
ci: ci-flow
	python3 -m pytest -q tests
	signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
	signoff run signoff/newburgh.toml --early $(BUILD)/place.odb

# Rebuild every stage to the GDS, then run the whole sign-off and the project's own checks. Run
# it from a clean checkout: the stage hashes only rebuild what changed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/newburgh.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	exit $$status

-include scripts/checks.mk
-include flow/views.mk

# layout picture of the latest routed stage
$(BUILD)/layout.png: $(BUILD)/grt.odb $(SCRIPTS)/layout_picture.tcl
	LAYOUT_DB=$(BUILD)/grt.odb PICTURE=$@ xvfb-run -a openroad -no_init -exit $(SCRIPTS)/layout_picture.tcl
	test -s $@
picture: $(BUILD)/layout.png

clean:
	rm -rf $(BUILD)
