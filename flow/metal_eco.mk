# Release 1.3: metal-only ECO on release 1.2's final database

# Release 1.3 is release 1.2's final database with spare cells of release 1.2 connected, revision
# bit 0 moved to the other tie of its pair, clock wires of release 1.1 given back and only the
# changed nets routed. No cell is added, removed, moved or resized.
ECO13_BUILD := build/newburgh_eco13
ECO13_PATCHES := $(ECO_PATCHES) eco/rtl_1_3.patch eco/tb_1_3.patch
ECO13_WORK := $(abspath $(ECO13_BUILD)/work)
ECO13_ORFS_WORK := $(abspath $(ECO13_BUILD)/orfs)
ECO13_RESULTS := $(ECO13_ORFS_WORK)/results/ihp-sg13g2/newburgh/base
ECO13_CLOCK_NETS := flow/metal_eco_clock_nets.txt
ECO13_THREADS := 8

ECO13_SOURCE_INPUTS := $(ECO13_PATCHES) design.json $(DESIGN_FILES) $(shell git ls-files tb) $(SCRIPTS)/eco_sources.py
ECO13_SYNTH_INPUTS := $(ECO13_SOURCE_INPUTS) $(SDC_FILE) flow/config.mk flow/synth.mk $(SCRIPTS)/synth.tcl $(SRAM_LIBS)
ECO13_EDIT_INPUTS := $(BUILD)/final.stamp $(ECO_BUILD)/final.stamp flow/metal_eco.mk $(ECO13_CLOCK_NETS) \
	$(addprefix $(SCRIPTS)/,metal_eco_edit.py wire_shapes.py)
ECO13_ROUTE_INPUTS := $(ECO13_BUILD)/edit.stamp $(addprefix $(SCRIPTS)/,metal_eco_route.py wire_shapes.py)
ECO13_FINAL_INPUTS := $(ECO13_BUILD)/route.stamp flow/final.mk $(SCRIPTS)/metal_eco_final.tcl $(SCRIPTS)/fill.py \
	scripts/report_clock_routes.py scripts/compare_gds_layers.py

$(ECO13_BUILD)/synth.stamp: $(ECO13_SYNTH_INPUTS)
$(ECO13_BUILD)/edit.stamp: $(ECO13_EDIT_INPUTS)
$(ECO13_BUILD)/route.stamp: $(ECO13_ROUTE_INPUTS)
$(ECO13_BUILD)/final.stamp: $(ECO13_FINAL_INPUTS)
$(ECO13_BUILD)/%.stamp: FORCE
	@mkdir -p $(ECO13_BUILD)
	@sha256sum $(filter-out FORCE,$^) | sed 's|$(CURDIR)/||' >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco13 $* inputs changed"; fi

.PHONY: eco13-sources eco13-synth eco13-edit eco13-route eco13-final eco13-timing eco13-clock-routes
eco13-sources:
	python3 $(SCRIPTS)/eco_sources.py --out $(ECO13_BUILD) $(ECO13_PATCHES)
eco13-synth: $(ECO13_BUILD)/synth.v
eco13-edit: $(ECO13_BUILD)/edit.odb
eco13-route: $(ECO13_BUILD)/route.odb
eco13-final: $(ECO13_BUILD)/final.gds

ECO13_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO13_ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(SDC_FILE) SRAM_LIB_DIR=$(abspath $(BUILD)/lib)
ECO13_OPENROAD := openroad -no_init -no_splash -threads $(ECO13_THREADS) -exit

# Synthesize the patched copy with the release's settings, for the equivalence check.
$(ECO13_BUILD)/synth.v: $(ECO13_BUILD)/synth.stamp $(SRAM_LIBS)
	@echo "== eco13 synth"
	python3 $(SCRIPTS)/eco_sources.py --out $(ECO13_BUILD) $(ECO13_PATCHES)
	@start=$$(date +%s); \
	files=$$(python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO13_BUILD)/design.json"))["files"]))'); \
	$(ECO13_ORFS) VERILOG_FILES="$$files" do-yosys-canonicalize do-yosys && \
	echo "eco13_synth $$(( $$(date +%s) - start )) s" | tee -a $(ECO13_BUILD)/stage_times.txt
	cp $(ECO13_RESULTS)/1_2_yosys.v $@

# Connect the spares and move the loads, give the planned clock nets release 1.1's wires, and
# list the nets to route: the changed ones and those in the way of the given-back wires.
$(ECO13_BUILD)/edit.odb: $(ECO13_BUILD)/edit.stamp $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	@echo "== eco13 edit"
	@rm -rf $(ECO13_WORK) && mkdir -p $(ECO13_WORK)
	@start=$$(date +%s); \
	ECO13_WORK=$(ECO13_WORK) ECO13_START=$(ECO_BUILD)/final.odb ECO13_REFERENCE=$(BUILD)/final.odb \
	  ECO13_START_DEF=$(ECO_BUILD)/final.def ECO13_REFERENCE_DEF=$(BUILD)/final.def ECO13_RESTORE=$(ECO13_CLOCK_NETS) ECO13_OUTPUT=$(ECO13_WORK)/edit.odb \
	  openroad -python -exit $(SCRIPTS)/metal_eco_edit.py >$(ECO13_WORK)/edit.log 2>&1; \
	status=$$?; grep '^eco13' $(ECO13_WORK)/edit.log; \
	test $$status -eq 0 || { tail -20 $(ECO13_WORK)/edit.log; exit 1; }; \
	echo "eco13_edit $$(( $$(date +%s) - start )) s" | tee -a $(ECO13_BUILD)/stage_times.txt
	cp $(ECO13_WORK)/used_spares.txt $(ECO13_WORK)/route_nets.txt $(ECO13_WORK)/restored.txt $(ECO13_BUILD)/
	cp $(ECO_BUILD)/chains.txt $(ECO13_BUILD)/chains.txt
	cp $(ECO13_WORK)/edit.odb $@

# Route the listed nets with every other wire held, and copy the new wires back. A round that
# leaves a new wire too close to a held one adds that net to the next round, up to three rounds.
$(ECO13_BUILD)/route.odb: $(ECO13_BUILD)/route.stamp $(ECO13_BUILD)/edit.odb
	@echo "== eco13 route"
	@rm -f $(ECO13_WORK)/route_extra.txt
	@start=$$(date +%s); \
	for round in 1 2 3; do \
	  ECO13_WORK=$(ECO13_WORK) ECO13_INPUT=$(ECO13_BUILD)/edit.odb ECO13_OUTPUT=$(ECO13_WORK)/route.odb \
	    ECO13_START_DEF=$(ECO_BUILD)/final.def ECO13_REFERENCE_DEF=$(BUILD)/final.def \
	    ECO13_THREADS=$(ECO13_THREADS) openroad -python -exit $(SCRIPTS)/metal_eco_route.py \
	    >$(ECO13_WORK)/route_$$round.log 2>&1; \
	  status=$$?; echo "round $$round:"; grep -E '^eco13|Number of violations' $(ECO13_WORK)/route_$$round.log | tail -8; \
	  test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -20 $(ECO13_WORK)/route_$$round.log; exit 1; }; \
	echo "eco13_route $$(( $$(date +%s) - start )) s" | tee -a $(ECO13_BUILD)/stage_times.txt
	touch $(ECO13_WORK)/route_extra.txt
	cat $(ECO13_WORK)/route_nets.txt $(ECO13_WORK)/route_extra.txt >$(ECO13_BUILD)/route_nets.txt
	cp $(ECO13_WORK)/route.odb $@

# Check antennas, write the final database, DEF and netlist, compare the clock nets with the plan,
# then stream, seal and fill the GDS, and compare every layer but the changed metals and vias with
# release 1.2's GDS. The changed ones are Metal1 to Metal5 (GDS layers 8, 10, 30, 50, 67) and Via1
# to Via4 (19, 29, 49, 66), fill included.
ECO13_CHANGED_LAYERS := 8,10,19,29,30,49,50,66,67
$(ECO13_BUILD)/final.gds: $(ECO13_BUILD)/final.stamp $(ECO13_BUILD)/route.odb
	@echo "== eco13 final"
	@mkdir -p $(ECO13_RESULTS) $(subst /results/,/logs/,$(ECO13_RESULTS)) $(subst /results/,/reports/,$(ECO13_RESULTS))
	@start=$$(date +%s); \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts ECO_LIBS="$(ECO_LIBS_slow)" ECO13_WORK=$(ECO13_WORK) \
	  ECO13_INPUT=$(ECO13_BUILD)/route.odb ECO13_OUTPUT=$(ECO13_BUILD)/final.odb ECO13_DEF=$(ECO13_BUILD)/final.def \
	  ECO13_VERILOG=$(ECO13_BUILD)/final.v $(ECO13_OPENROAD) $(SCRIPTS)/metal_eco_final.tcl >$(ECO13_WORK)/final.log 2>&1; \
	status=$$?; grep '^eco13' $(ECO13_WORK)/final.log; \
	test $$status -eq 0 || { tail -20 $(ECO13_WORK)/final.log; exit 1; }; \
	echo "eco13_final $$(( $$(date +%s) - start )) s" | tee -a $(ECO13_BUILD)/stage_times.txt
	cp $(ECO_BUILD)/final.sdc $(ECO13_BUILD)/final.sdc
	python3 scripts/report_clock_routes.py $(ECO_BUILD)/final.def $(ECO13_BUILD)/final.def \
	  --restored $(ECO13_CLOCK_NETS) --reference $(BUILD)/final.def | tee $(ECO13_BUILD)/clock_routes.txt
	cp $(ECO13_BUILD)/final.def $(ECO13_RESULTS)/6_final.def
	$(ECO13_ORFS) VERILOG_FILES="$(VERILOG_FILES)" do-gds
	$(call seal_and_fill,$(ECO13_RESULTS)/6_final.gds,$(ECO13_BUILD)/sealed.gds,$@)
	python3 scripts/compare_gds_layers.py $(ECO_BUILD)/final.gds $@ --changed $(ECO13_CHANGED_LAYERS) \
	  >$(ECO13_BUILD)/gds_layers.txt || { cat $(ECO13_BUILD)/gds_layers.txt; rm $@; exit 1; }
	tail -1 $(ECO13_BUILD)/gds_layers.txt

# Timing of the final database at its hold and setup corners, with the paths through the new nets
ECO13_TIMING := func:slow func:fast shift:fast capture:fast capture:slow
eco13-timing:
	@mkdir -p $(ECO13_WORK)/timing
	ECO_SPEF_DIR=$(ECO13_WORK)/timing ECO_INPUT=$(ECO13_BUILD)/final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ECO13_OPENROAD) $(SCRIPTS)/eco_extract.tcl >$(ECO13_WORK)/timing/extract.log 2>&1 \
	  || { tail -20 $(ECO13_WORK)/timing/extract.log; exit 1; }
	status=0; \
	for entry in $(ECO13_TIMING); do \
	  mode=$${entry%%:*}; corner=$${entry##*:}; \
	  if [ $$corner = slow ]; then libs="$(ECO_LIBS_slow)"; else libs="$(ECO_LIBS_fast)"; fi; \
	  ECO_LIBS="$$libs" ECO_INPUT=$(ECO13_BUILD)/final.odb ECO_SPEF=$(ECO13_WORK)/timing/$$corner.spef \
	    ECO_SDC=$(CURDIR)/flow/sdc/$$mode.sdc $(ECO13_OPENROAD) $(SCRIPTS)/metal_eco_timing.tcl \
	    >$(ECO13_WORK)/timing/$$mode.$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^eco13 timing' $(ECO13_WORK)/timing/*.log | tee $(ECO13_BUILD)/timing.txt; \
	test $$status -eq 0 && test $$(grep -c '^eco13 timing' $(ECO13_BUILD)/timing.txt) -eq $$(( 2 * $(words $(ECO13_TIMING)) ))

# Clock nets of release 1.3 against release 1.1, for the run record
eco13-clock-routes:
	python3 scripts/report_clock_routes.py $(BUILD)/final.def $(ECO13_BUILD)/final.def \
	  | tee $(ECO13_BUILD)/clock_routes_release_1_1.txt

# layout picture of the final database
$(ECO13_BUILD)/layout.png: $(SCRIPTS)/layout_picture.tcl
	LAYOUT_DB=$(ECO13_BUILD)/final.odb PICTURE=$@ xvfb-run -a openroad -no_init -exit $(SCRIPTS)/layout_picture.tcl
	test -s $@

# Hand-off views and pad table, as for release 1.2. Run make eco13-final first.
.PHONY: views-eco13 pad-table-eco13
views-eco13:
	$(MAKE) --no-print-directory BUILD=$(ECO13_BUILD) $(subst $(BUILD)/,$(ECO13_BUILD)/,$(SRAM_LIBS)) views
pad-table-eco13:
	$(MAKE) --no-print-directory BUILD=$(ECO13_BUILD) pad-table RUN=$(RUN)
