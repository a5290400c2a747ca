# Last repair round on the routed database

# Antenna repair rounds after its detailed route. Three rounds leave one net unrepaired.
ECO3_ANTENNA_ROUNDS = 6

# Stage recipe, which the stage's inputs include through this file
ECO3_WORK := $(abspath $(BUILD)/eco3_work)
$(BUILD)/eco3.odb: $(BUILD)/eco3.stamp $(BUILD)/clock_step.odb $(SRAM_LIBS)
	@echo "== eco3"
	@rm -rf $(ECO3_WORK) && mkdir -p $(ECO3_WORK)
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_WORK=$(ECO3_WORK) ECO_SPEF_DIR=$(ECO3_WORK) ECO_INPUT=$(BUILD)/clock_step.odb $(ECO_OPENROAD) \
	  $(SCRIPTS)/eco_extract.tcl >$(ECO3_WORK)/extract.log 2>&1 || { tail -20 $(ECO3_WORK)/extract.log; exit 1; }; \
	$(ECO_ENV) ECO_WORK=$(ECO3_WORK) ECO_SPEF_DIR=$(ECO3_WORK) ECO_LIBS_slow="$(ECO_LIBS_slow)" \
	  ECO_LIBS_fast="$(ECO_LIBS_fast)" \
	  ECO3_ANTENNA_ROUNDS=$(ECO3_ANTENNA_ROUNDS) \
	  FILL_CELLS="$(FILL_CELLS)" ECO_INPUT=$(BUILD)/clock_step.odb \
	  ECO_OUTPUT=$(ECO3_WORK)/eco3.odb ECO_LOG=$(ECO3_WORK)/third.log $(ECO_OPENROAD) $(SCRIPTS)/eco_third.tcl \
	  >$(ECO3_WORK)/third.log 2>&1; \
	status=$$?; grep -E '^(eco3?:|worst)' $(ECO3_WORK)/third.log; \
	test $$status -eq 0 || { tail -20 $(ECO3_WORK)/third.log; exit 1; }; \
	echo "eco3 $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/stage_times.txt
	cp $(BUILD)/eco.sdc $(BUILD)/eco3.sdc
	cp $(ECO3_WORK)/eco3.odb $@
