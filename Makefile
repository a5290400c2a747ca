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

# Inputs of each stage. Synthesis takes the source list of design.json through VERILOG_FILES, in
# its order, so a change of the bench's runs in design.json builds nothing again.
SCRIPTS := flow/scripts
SYNTH_INPUTS := $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/synth.mk $(SCRIPTS)/synth.tcl \
	$(SRAM_LIBS)
FLOORPLAN_INPUTS := $(BUILD)/synth.stamp flow/floorplan.mk $(addprefix $(SCRIPTS)/,floorplan_pre.tcl geometry.tcl pad_ring.tcl \
	make_tracks.tcl fastroute.tcl floorplan_post.tcl macro_place.tcl keep_outs.tcl root_gates.tcl pdn.tcl pdn_post.tcl)
GLOBAL_PLACE_INPUTS := $(BUILD)/floorplan.stamp flow/place.mk $(SCRIPTS)/scan_stitch.tcl
PLACE_INPUTS := $(BUILD)/global_place.stamp $(SCRIPTS)/detail_place_post.tcl
CTS_INPUTS := $(BUILD)/place.stamp flow/cts.mk flow/sdc/flow.sdc $(addprefix $(SCRIPTS)/,clock_trunk.tcl \
	clock_fanout.tcl clock_balance.tcl clock_common.tcl clock_report.tcl cts_post.tcl)
GRT_INPUTS := $(BUILD)/cts.stamp flow/route.mk $(SCRIPTS)/global_route_pre.tcl
ROUTE_INPUTS := $(BUILD)/grt.stamp
ECO_INPUTS := $(BUILD)/route.stamp flow/eco.mk flow/route.mk flow/sdc/flow.sdc flow/sdc/func.sdc flow/sdc/shift.sdc \
	flow/sdc/capture.sdc \
	$(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl eco_clock.tcl eco_hold_pins.tcl eco_repair.tcl eco_common.tcl \
	eco_second.tcl clock_fanout.tcl clock_balance.tcl clock_common.tcl global_route_pre.tcl) flow/cts.mk
CLOCK_STEP_INPUTS := $(BUILD)/eco.stamp flow/clock_step.mk flow/eco.mk flow/sdc/flow.sdc flow/sdc/shift.sdc \
	flow/sdc/capture.sdc $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl eco_common.tcl clock_common.tcl \
	eco_clock_step.tcl eco_hold_pins.tcl eco_second.tcl global_route_pre.tcl)
ECO3_INPUTS := $(BUILD)/clock_step.stamp flow/eco3.mk flow/sdc/flow.sdc $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl \
	eco_common.tcl clock_common.tcl eco_third.tcl global_route_pre.tcl)
FINAL_INPUTS := $(BUILD)/eco3.stamp flow/final.mk $(SCRIPTS)/fill.py

.PHONY: all synth floorplan global_place place cts grt route eco clock_step eco3 final ci-flow ci check-floorplan picture signoff \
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
clock_step: $(BUILD)/clock_step.odb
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
$(BUILD)/clock_step.stamp: $(CLOCK_STEP_INPUTS)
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

# Take delay cells out ahead of the clock gates of leaf groups that routed later than the tree's
# target, routing only what changed.
include flow/clock_step.mk

# Last round: extract the clock step's result and mend the pins that its route or the second
# round's left over a limit, and its antennas, routing only what changed.
include flow/eco3.mk

include flow/final.mk

# Hold the legalized placement to the floorplan targets. Global placement alone still leaves
# cells over the macros.
check-floorplan: $(BUILD)/place.odb
	openroad -python -exit scripts/check_floorplan.py $(BUILD)/place.odb flow/config.mk
	@echo "check-floorplan: expecting a failure on tests/cases/floorplan_wrong_layers.mk"
	@if openroad -python -exit scripts/check_floorplan.py $(BUILD)/place.odb tests/cases/floorplan_wrong_layers.mk \
	  >$(BUILD)/check_floorplan_bad.log 2>&1; then echo "check-floorplan: the bad settings passed"; exit 1; fi
	grep -q "FAIL  MAX_ROUTING_LAYER TopMetal1 is Metal5" $(BUILD)/check_floorplan_bad.log

# Run the sign-off groups that need no layout, the script tests, the flow through placement with
# its floorplan check, and the early constraint and tap checks on the placed design. The tests of
# the release 1.2 and 1.3 ECO scripts in tests/eco stay out, since no stage runs those scripts.
ci: ci-flow
	python3 -m pytest -q tests --ignore=tests/eco
	signoff run signoff/newburgh.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci
	signoff run signoff/newburgh.toml --early $(BUILD)/place.odb

# Rebuild every stage to the GDS, then run the whole sign-off and the project's own checks. Run
# it from a clean checkout: the stage hashes only rebuild what changed. SIGNOFF_ARGS=--record
# renews the rows of runs/signoff.csv, and SIGNOFF_JOBS sets the sign-off's jobs.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff: $(BUILD)/final.gds
	status=0; \
	signoff run signoff/newburgh.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) >$(BUILD)/signoff.log 2>&1 || status=1; \
	tail -40 $(BUILD)/signoff.log; \
	$(MAKE) -k --no-print-directory own-checks >$(BUILD)/own_checks.log 2>&1 || status=1; \
	echo "== own checks"; cat $(BUILD)/own_checks.log; \
	exit $$status

-include scripts/checks.mk
-include flow/views.mk

# layout picture of the final database
$(BUILD)/layout.png: $(BUILD)/final.gds $(SCRIPTS)/layout_picture.tcl
	LAYOUT_DB=$(BUILD)/final.odb PICTURE=$@ xvfb-run -a openroad -no_init -exit $(SCRIPTS)/layout_picture.tcl
	test -s $@
picture: $(BUILD)/layout.png

clean:
	rm -rf $(BUILD)
