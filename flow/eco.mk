# Repair round on the routed database

# margins of the round, at the slow and fast corners together
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05

# antenna repair rounds after the detailed route
ECO_ANTENNA_ROUNDS = 3

# The SRAM inputs get a wider hold margin in both rounds, because the routed result can miss its
# estimate there by 0.13 ns.
ECO_MACRO_HOLD_MARGIN = 0.15

# SRAM output load (pF) that the second round buffers, 75% of the SRAM's 0.064 pF limit
ECO_MACRO_LOAD = 0.048

# Stage recipe, which the stage's inputs include through this file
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
