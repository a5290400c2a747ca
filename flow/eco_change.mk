# Release 1.2: functional ECO on release 1.1's final database

# Release 1.2 is release 1.1's final database with the OPTIONS and REVISION registers of the
# patches in eco/ copied in, spare cells added and the changed nets routed again. rtl/, tb/ and
# the stages above stay as release 1.1's, so that they still build its database.
ECO_BUILD := build/newburgh_eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CHANGE_WORK := $(abspath $(ECO_BUILD)/work)
ECO_ORFS_WORK := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/newburgh/base

# share of the logic cells added as spares
ECO_SPARE_SHARE = 0.01

# margins of the repair round, as release 1.1's rounds
ECO_CHANGE_SETUP_MARGIN = 0.1
ECO_CHANGE_HOLD_MARGIN = 0.05

ECO_SOURCE_INPUTS := $(ECO_PATCHES) design.json $(DESIGN_FILES) $(shell git ls-files tb) $(SCRIPTS)/eco_sources.py
ECO_SYNTH_INPUTS := $(ECO_SOURCE_INPUTS) $(SDC_FILE) flow/config.mk flow/synth.mk $(SCRIPTS)/synth.tcl $(SRAM_LIBS) \
	flow/eco_change.mk
ECO_EDIT_INPUTS := $(BUILD)/final.stamp $(ECO_BUILD)/synth.stamp flow/eco_change.mk flow/eco.mk \
	$(addprefix $(SCRIPTS)/,eco_cones.py eco_edit.tcl eco_common.tcl clock_common.tcl global_route_pre.tcl eco_frozen.py)
ECO_REPAIR_INPUTS := $(ECO_BUILD)/edit.stamp flow/eco_change.mk flow/eco.mk flow/sdc/flow.sdc flow/sdc/shift.sdc \
	flow/sdc/capture.sdc $(addprefix $(SCRIPTS)/,eco_extract.tcl eco_load.tcl eco_hold_pins.tcl eco_common.tcl \
	clock_common.tcl eco_change_repair.tcl global_route_pre.tcl)
ECO_FINAL_INPUTS := $(ECO_BUILD)/repair.stamp flow/eco_change.mk flow/final.mk $(SCRIPTS)/fill.py

$(ECO_BUILD)/synth.stamp: $(ECO_SYNTH_INPUTS)
$(ECO_BUILD)/edit.stamp: $(ECO_EDIT_INPUTS)
$(ECO_BUILD)/repair.stamp: $(ECO_REPAIR_INPUTS)
$(ECO_BUILD)/final.stamp: $(ECO_FINAL_INPUTS)
$(ECO_BUILD)/%.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(CURDIR)/||' >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco $* inputs changed"; fi

.PHONY: eco-sources eco-synth eco-edit eco-repair eco-final
eco-sources:
	python3 $(SCRIPTS)/eco_sources.py --out $(ECO_BUILD) $(ECO_PATCHES)
eco-synth: $(ECO_BUILD)/synth.v
eco-edit: $(ECO_BUILD)/edit.odb
eco-repair: $(ECO_BUILD)/repair.odb
eco-final: $(ECO_BUILD)/final.gds

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(SDC_FILE) SRAM_LIB_DIR=$(abspath $(BUILD)/lib)

# Synthesize the patched copy with the release's settings.
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp $(SRAM_LIBS)
	@echo "== eco synth"
	python3 $(SCRIPTS)/eco_sources.py --out $(ECO_BUILD) $(ECO_PATCHES)
	@start=$$(date +%s); \
	files=$$(python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO_BUILD)/design.json"))["files"]))'); \
	$(ECO_ORFS) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys && \
	echo "eco_synth $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/stage_times.txt
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# Compare the two netlists, copy the changed cones into the final database, place the revision
# ties, the new cells and the spares, stitch the new flops, and route the changed nets.
$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/edit.stamp $(ECO_BUILD)/synth.v $(BUILD)/final.gds
	@echo "== eco edit"
	@rm -rf $(ECO_CHANGE_WORK) && mkdir -p $(ECO_CHANGE_WORK)
	@start=$$(date +%s); \
	python3 $(SCRIPTS)/eco_cones.py --old $(BUILD)/synth.v --new $(ECO_BUILD)/synth.v \
	  --liberty $(ECO_LIBS_slow) --out $(ECO_CHANGE_WORK)/cones.json --tcl $(ECO_CHANGE_WORK)/cones.tcl && \
	$(ECO_ENV) ECO_WORK=$(ECO_CHANGE_WORK) ECO_LIBS_slow="$(ECO_LIBS_slow)" ECO_INPUT=$(BUILD)/final.odb \
	  ECO_CONES=$(ECO_CHANGE_WORK)/cones.tcl ECO_CHAINS_IN=$(BUILD)/chains.txt \
	  ECO_CHAINS_OUT=$(ECO_CHANGE_WORK)/chains.txt ECO_SPARE_SHARE=$(ECO_SPARE_SHARE) \
	  ECO_NEW_CELLS=$(ECO_CHANGE_WORK)/new_cells.txt ECO_SWEPT=$(ECO_CHANGE_WORK)/swept.txt \
	  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_OUTPUT=$(ECO_CHANGE_WORK)/edit.odb ECO_LOG=$(ECO_CHANGE_WORK)/edit.log \
	  $(ECO_OPENROAD) $(SCRIPTS)/eco_edit.tcl >$(ECO_CHANGE_WORK)/edit.log 2>&1; \
	status=$$?; grep -E '^eco(_edit)?:' $(ECO_CHANGE_WORK)/edit.log; \
	test $$status -eq 0 || { tail -20 $(ECO_CHANGE_WORK)/edit.log; exit 1; }; \
	echo "eco_edit $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/stage_times.txt
	cp $(ECO_CHANGE_WORK)/chains.txt $(ECO_BUILD)/chains.txt
	cp $(ECO_CHANGE_WORK)/new_cells.txt $(ECO_BUILD)/new_cells.txt
	cp $(ECO_CHANGE_WORK)/swept.txt $(ECO_BUILD)/swept.txt
	python3 $(SCRIPTS)/eco_frozen.py --check --swept $(ECO_BUILD)/swept.txt --new-cells $(ECO_BUILD)/new_cells.txt \
	  --out $(ECO_FROZEN)
	cp $(ECO_CHANGE_WORK)/edit.odb $@

# Write the frozen table of the sign-off configuration from the edit's lists.
ECO_FROZEN := signoff/newburgh_eco_frozen.toml
.PHONY: eco-frozen
eco-frozen:
	python3 $(SCRIPTS)/eco_frozen.py --swept $(ECO_BUILD)/swept.txt --new-cells $(ECO_BUILD)/new_cells.txt \
	  --out $(ECO_FROZEN)

# Extract the edited database, list the test modes' hold misses, and repair slew, capacitance,
# setup and hold on the new cells and nets only, routing what the repair changed.
ECO_REPAIR_WORK := $(abspath $(ECO_BUILD)/repair_work)
$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/repair.stamp $(ECO_BUILD)/edit.odb
	@echo "== eco repair"
	@rm -rf $(ECO_REPAIR_WORK) && mkdir -p $(ECO_REPAIR_WORK)
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_WORK=$(ECO_REPAIR_WORK) ECO_SPEF_DIR=$(ECO_REPAIR_WORK) ECO_INPUT=$(ECO_BUILD)/edit.odb \
	  $(ECO_OPENROAD) $(SCRIPTS)/eco_extract.tcl >$(ECO_REPAIR_WORK)/extract.log 2>&1 \
	  || { tail -20 $(ECO_REPAIR_WORK)/extract.log; exit 1; }; \
	$(call test_hold_pins,$(ECO_BUILD)/edit.odb,$(ECO_REPAIR_WORK),$(ECO_REPAIR_WORK)/hold_test.txt) \
	$(ECO_ENV) ECO_WORK=$(ECO_REPAIR_WORK) ECO_SPEF_DIR=$(ECO_REPAIR_WORK) ECO_LIBS_slow="$(ECO_LIBS_slow)" \
	  ECO_LIBS_fast="$(ECO_LIBS_fast)" ECO_SETUP_MARGIN=$(ECO_CHANGE_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_CHANGE_HOLD_MARGIN) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  ECO_SHIFT_HOLD=$(ECO_REPAIR_WORK)/hold_test.txt ECO_NEW_CELLS=$(ECO_BUILD)/new_cells.txt \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(ECO_BUILD)/edit.odb ECO_OUTPUT=$(ECO_REPAIR_WORK)/repair.odb \
	  ECO_LOG=$(ECO_REPAIR_WORK)/repair.log $(ECO_OPENROAD) $(SCRIPTS)/eco_change_repair.tcl \
	  >$(ECO_REPAIR_WORK)/repair.log 2>&1; \
	status=$$?; grep -E '^(eco_repair:|worst)' $(ECO_REPAIR_WORK)/repair.log; \
	test $$status -eq 0 || { tail -20 $(ECO_REPAIR_WORK)/repair.log; exit 1; }; \
	echo "eco_repair $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/stage_times.txt
	cp $(ECO_REPAIR_WORK)/repair.odb $@

# Metal fill, final database, GDS, seal ring and front-end fill, as release 1.1's final stage.
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.stamp $(ECO_BUILD)/repair.odb
	@echo "== eco final"
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_BUILD)/repair.odb $(ECO_RESULTS)/5_route.odb
	cp $(BUILD)/final.sdc $(ECO_RESULTS)/5_route.sdc
	@start=$$(date +%s); \
	$(ECO_ORFS) VERILOG_FILES="$(VERILOG_FILES)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	echo "eco_final $$(( $$(date +%s) - start )) s" | tee -a $(ECO_BUILD)/stage_times.txt
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	$(ECO_ORFS) VERILOG_FILES="$(VERILOG_FILES)" do-gds
	$(call seal_and_fill,$(ECO_RESULTS)/6_final.gds,$(ECO_BUILD)/sealed.gds,$@)

# Clock nets whose pins or wires differ from release 1.1's, a report for the run record
.PHONY: eco-clock-routes
eco-clock-routes:
	python3 scripts/report_clock_routes.py $(BUILD)/final.def $(ECO_BUILD)/final.def | tee $(ECO_BUILD)/clock_routes.txt

# layout picture of the ECO's final database
$(ECO_BUILD)/layout.png: $(SCRIPTS)/layout_picture.tcl
	LAYOUT_DB=$(ECO_BUILD)/final.odb PICTURE=$@ xvfb-run -a openroad -no_init -exit $(SCRIPTS)/layout_picture.tcl
	test -s $@

# Hand-off views and pad table of the ECO's database, built by the rules of flow/views.mk with the
# ECO's build folder. Like those of release 1.1 they take the final files as they stand and start
# no stage, so run make eco-final first. Name the run that built it, for example RUN=r020.
.PHONY: views-eco pad-table-eco
views-eco:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(subst $(BUILD)/,$(ECO_BUILD)/,$(SRAM_LIBS)) views
pad-table-eco:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) pad-table RUN=$(RUN)
