# Clock step on the routed database

# Latest routed sink that a leaf group may keep: the tree's target of 3.2 ns plus the skew
# budget's 0.1 ns for routed against estimated arrivals
ECO_STEP_LATEST = 3.30

# Stage recipe, which the stage's inputs include through this file. The step routes its changed
# clock nets, and a second repair round (flow/scripts/eco_second.tcl) then repairs the hold that
# the earlier clocks cost on that routed result, test modes included.
STEP_WORK := $(abspath $(BUILD)/step_work)
$(BUILD)/clock_step.odb: $(BUILD)/clock_step.stamp $(BUILD)/eco.odb $(SRAM_LIBS)
	@echo "== clock_step"
	@rm -rf $(STEP_WORK) && mkdir -p $(STEP_WORK)/repair
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_WORK=$(STEP_WORK) ECO_SPEF_DIR=$(STEP_WORK) ECO_INPUT=$(BUILD)/eco.odb $(ECO_OPENROAD) \
	  $(SCRIPTS)/eco_extract.tcl >$(STEP_WORK)/extract.log 2>&1 || { tail -20 $(STEP_WORK)/extract.log; exit 1; }; \
	$(ECO_ENV) ECO_WORK=$(STEP_WORK) ECO_SPEF_DIR=$(STEP_WORK) ECO_LIBS_slow="$(ECO_LIBS_slow)" \
	  ECO_LIBS_fast="$(ECO_LIBS_fast)" ECO_STEP_LATEST=$(ECO_STEP_LATEST) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(BUILD)/eco.odb \
	  ECO_OUTPUT=$(STEP_WORK)/step.odb ECO_LOG=$(STEP_WORK)/step.log $(ECO_OPENROAD) \
	  $(SCRIPTS)/eco_clock_step.tcl >$(STEP_WORK)/step.log 2>&1; \
	status=$$?; grep -E '^(eco_step|worst)' $(STEP_WORK)/step.log; \
	test $$status -eq 0 || { tail -20 $(STEP_WORK)/step.log; exit 1; }; \
	$(ECO_ENV) ECO_SPEF_DIR=$(STEP_WORK)/repair ECO_INPUT=$(STEP_WORK)/step.odb $(ECO_OPENROAD) \
	  $(SCRIPTS)/eco_extract.tcl >$(STEP_WORK)/extract2.log 2>&1 || { tail -20 $(STEP_WORK)/extract2.log; exit 1; }; \
	$(call test_hold_pins,$(STEP_WORK)/step.odb,$(STEP_WORK)/repair,$(STEP_WORK)/hold_test.txt) \
	$(ECO_ENV) ECO_WORK=$(STEP_WORK) ECO_SPEF_DIR=$(STEP_WORK)/repair ECO_LIBS_slow="$(ECO_LIBS_slow)" \
	  ECO_LIBS_fast="$(ECO_LIBS_fast)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_SHIFT_HOLD=$(STEP_WORK)/hold_test.txt \
	  ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) ECO_MACRO_LOAD=$(ECO_MACRO_LOAD) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(STEP_WORK)/step.odb ECO_OUTPUT=$(STEP_WORK)/clock_step.odb \
	  ECO_LOG=$(STEP_WORK)/repair.log $(ECO_OPENROAD) $(SCRIPTS)/eco_second.tcl >$(STEP_WORK)/repair.log 2>&1; \
	status=$$?; grep -E '^(eco2?:|worst)' $(STEP_WORK)/repair.log; \
	test $$status -eq 0 || { tail -20 $(STEP_WORK)/repair.log; exit 1; }; \
	echo "clock_step $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
	cp $(BUILD)/eco.sdc $(BUILD)/clock_step.sdc
	cp $(STEP_WORK)/clock_step.odb $@
