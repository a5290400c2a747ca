# Hand-off views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_THREADS ?= 4
VIEW_OPENROAD := openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_STA := sta -no_init -no_splash -exit
VIEW_CORNERS := slow typ fast
VIEW_MODES := func bist shift capture

# Liberty of each corner: standard cells, pads and the SRAM copies of the build
VIEW_LIBS_slow = $(ECO_LIBS_slow)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(abspath $(BUILD)/lib/$(SRAM)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(ECO_LIBS_fast)

VIEW_GDS := $(VIEWS)/newburgh_chip.gds
VIEW_LEF := $(VIEWS)/newburgh_chip.lef
VIEW_NETLIST := $(VIEWS)/newburgh_chip.v
VIEW_NETLIST_SUPPLY := $(VIEWS)/newburgh_chip_supply.v
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/newburgh_chip_$(corner).spef)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/newburgh_chip_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/newburgh_chip_$(mode).sdc)
VIEW_SOURCE_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc)
VIEW_FILES := $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_NETLIST_SUPPLY) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS) \
	$(VIEW_SOURCE_SDCS)
VIEW_READS := $(VIEWS_WORK)/read_layout.log $(VIEWS_WORK)/read_supply_netlist.log \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/read_model_$(corner).log $(VIEWS_WORK)/read_spef_$(corner).log) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/read_sdc_$(mode).log)

.PHONY: views pad-table
views: $(VIEW_FILES) $(VIEW_READS)
	@echo "views: built in $(VIEWS) and read back"

# The views take the final files as they stand and never start a flow stage, so run make final
# first. Their hash decides what is rebuilt.
VIEW_SOURCES := $(BUILD)/final.odb $(BUILD)/final.gds
$(VIEWS_WORK)/final.hash: FORCE
	@mkdir -p $(VIEWS_WORK)
	@for file in $(VIEW_SOURCES); do test -f $$file || { echo "views: no $$file, run make final first"; exit 1; }; done
	@sha256sum $(VIEW_SOURCES) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: final database changed"; fi

# copy the sealed and filled layout
$(VIEW_GDS): $(VIEWS_WORK)/final.hash
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@

# write the abstract and both netlists
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_NETLIST_SUPPLY) &: $(VIEWS_WORK)/final.hash $(SCRIPTS)/views_abstract.tcl
	@mkdir -p $(VIEWS)
	VIEW_LIBS="$(VIEW_LIBS_typ)" VIEW_DATABASE=$(BUILD)/final.odb VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_NETLIST_SUPPLY=$(VIEW_NETLIST_SUPPLY) $(VIEW_OPENROAD) $(SCRIPTS)/views_abstract.tcl \
	  >$(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/abstract.log

# Extract once with the kit's rules and scale the capacitance for each corner, as the repair
# stage does, because the platform has a single set of extraction rules.
$(VIEW_SPEFS) &: $(VIEWS_WORK)/final.hash $(SCRIPTS)/eco_extract.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)/spef
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_INPUT=$(BUILD)/final.odb ECO_SPEF_DIR=$(VIEWS_WORK)/spef \
	  $(VIEW_OPENROAD) $(SCRIPTS)/eco_extract.tcl >$(VIEWS_WORK)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do mv $(VIEWS_WORK)/spef/$$corner.spef $(VIEWS)/newburgh_chip_$$corner.spef; done

# write the timing model of each corner in its own session
$(VIEWS)/newburgh_chip_%.lib: $(VIEWS)/newburgh_chip_%.spef $(SCRIPTS)/views_timing_model.tcl flow/sdc/func.sdc
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_DATABASE=$(BUILD)/final.odb VIEW_SDC=flow/sdc/func.sdc VIEW_SPEF=$< \
	  VIEW_LIBRARY=newburgh_chip_$* VIEW_MODEL=$@ $(VIEW_OPENROAD) $(SCRIPTS)/views_timing_model.tcl \
	  >$(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/model_$*.log

# write the constraints of each mode beside its source
$(VIEW_SOURCE_SDCS): $(VIEWS)/sdc/%.sdc: flow/sdc/%.sdc
	@mkdir -p $(VIEWS)/sdc
	cp $< $@

$(VIEWS)/sdc/newburgh_chip_%.sdc: $(VIEWS_WORK)/final.hash $(SCRIPTS)/views_sdc.tcl $(wildcard flow/sdc/*.sdc)
	@mkdir -p $(VIEWS)/sdc
	VIEW_LIBS="$(VIEW_LIBS_slow)" VIEW_DATABASE=$(BUILD)/final.odb VIEW_SOURCE_SDC=flow/sdc/$*.sdc VIEW_SDC=$@ \
	  $(VIEW_OPENROAD) $(SCRIPTS)/views_sdc.tcl >$(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/sdc_$*.log

# read the layout views back
$(VIEWS_WORK)/read_layout.log: $(VIEW_GDS) $(VIEW_LEF) $(SCRIPTS)/views_read_layout.py
	klayout -b -r $(SCRIPTS)/views_read_layout.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEW_LEF) >$@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@grep '^views:' $@.new
	@grep -q '^views: layout views read back' $@.new
	@mv $@.new $@

# Read a timing view back with OpenSTA, and fail on an error or on a warning about any line of a
# view (OpenSTA names an SDC file without its folder). The kit's standard-cell Liberty has no
# supply pins, and the SRAM's names them otherwise than its LEF, so the supply netlist's
# connections to those pins are only counted.
# $(1) environment of the read
VIEW_WARNING := ^Warning [0-9]+: ([^ ]*/)?newburgh_chip[^ /]* line
VIEW_SUPPLY_WARNING := port (VDD|VSS|VDD!|VSS!|VDDARRAY!) not found
define read_view
	$(1) $(VIEW_STA) $(SCRIPTS)/views_read.tcl >$@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -E '^(views:|Found)' $@.new
	@supply=$$(grep -E '$(VIEW_WARNING)' $@.new | grep -cE '$(VIEW_SUPPLY_WARNING)'); \
	test $$supply -eq 0 || echo "views: $$supply supply pin connections with no Liberty pin"
	@if grep -E '$(VIEW_WARNING)' $@.new | grep -vE '$(VIEW_SUPPLY_WARNING)' | head -5 | grep .; then \
	  echo "views: warnings on a view in $@.new"; exit 1; fi
	@mv $@.new $@
endef

$(VIEWS_WORK)/read_model_%.log: $(VIEWS)/newburgh_chip_%.lib $(SCRIPTS)/views_read.tcl
	$(call read_view,READ_MODELS=$<)

$(VIEWS_WORK)/read_spef_%.log: $(VIEWS)/newburgh_chip_%.spef $(VIEW_NETLIST) $(SCRIPTS)/views_read.tcl
	$(call read_view,READ_LIBS="$(VIEW_LIBS_$*)" READ_NETLIST=$(VIEW_NETLIST) READ_SPEF=$<)

$(VIEWS_WORK)/read_supply_netlist.log: $(VIEW_NETLIST_SUPPLY) $(SCRIPTS)/views_read.tcl
	$(call read_view,READ_LIBS="$(VIEW_LIBS_typ)" READ_NETLIST=$<)

$(VIEWS_WORK)/read_sdc_%.log: $(VIEWS)/sdc/newburgh_chip_%.sdc $(VIEW_NETLIST) $(SCRIPTS)/views_read.tcl
	$(call read_view,READ_LIBS="$(VIEW_LIBS_slow)" READ_NETLIST=$(VIEW_NETLIST) READ_SDC=$<)

# Write the pad table into the integration notes after checking the order against the pad-ring
# script. Name the run that built the database, for example RUN=r018.
pad-table:
	@test -n "$(RUN)" || { echo "pad-table: name the run that built $(BUILD)/final.odb, for example RUN=r011"; exit 1; }
	@mkdir -p $(VIEWS)
	openroad -python -threads $(VIEW_THREADS) -exit scripts/pad_table.py --database $(BUILD)/final.odb \
	  --doc doc/integration.rst --csv $(VIEWS)/newburgh_chip_pads.csv --run $(RUN)
