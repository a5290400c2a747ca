# Own layout and clock checks

LAYOUT_STAGES := $(CHECK_BUILD)
LAYOUT_SCRATCH := $(CHECK_SCRATCH)/layoutchecks
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

LAYOUT_CHECKS := layout-floorplan layout-clock-tree layout-clock-gating layout-topmetal2
.PHONY: $(LAYOUT_CHECKS)

# utilization, outline, macro rows and pin sides of the finished layout
layout-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_STAGES)/final.odb $(CHECK_CONFIG)

# insertion and skew of clk in every mode and corner
layout-clock-tree:
	@mkdir -p $(LAYOUT_SCRATCH)
	python3 scripts/check_clock_tree.py --stage-dir $(LAYOUT_STAGES) --sdc-dir $(CHECK_SDC) \
		--spef-dir $(CHECK_SIGNOFF)/parasitics --scratch $(LAYOUT_SCRATCH)/clock_tree --jobs 4 $(USED_SPARES_OPTION)

# Read the final netlist once the layout is finished, and the synthesized one before that.
layout-clock-gating:
	@mkdir -p $(LAYOUT_SCRATCH)
	@if [ -f $(LAYOUT_STAGES)/final.odb ]; then \
		echo "layout-clock-gating: netlist of $(LAYOUT_STAGES)/final.odb"; \
		CHECK_DATABASE=$(LAYOUT_STAGES)/final.odb CHECK_NETLIST=$(LAYOUT_SCRATCH)/final.v \
			openroad -no_init -no_splash -exit scripts/write_check_views.tcl >$(LAYOUT_SCRATCH)/final_netlist.log 2>&1 \
			|| { echo "layout-clock-gating: FAIL writing the netlist, see $(LAYOUT_SCRATCH)/final_netlist.log"; exit 1; }; \
		python3 scripts/check_clock_gating.py $(LAYOUT_SCRATCH)/final.v $(USED_SPARES_OPTION); \
	else \
		echo "layout-clock-gating: no $(LAYOUT_STAGES)/final.odb yet, reading $(LAYOUT_STAGES)/synth.v"; \
		python3 scripts/check_clock_gating.py $(LAYOUT_STAGES)/synth.v $(USED_SPARES_OPTION); \
	fi

# Check the GDS once it exists, and the power grid of the floorplan before that.
layout-topmetal2:
	@mkdir -p $(LAYOUT_SCRATCH)
	@if [ -f $(LAYOUT_STAGES)/final.gds ]; then \
		echo "layout-topmetal2: $(LAYOUT_STAGES)/final.gds"; \
		$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(LAYOUT_STAGES)/final.gds --top newburgh_chip; \
	else \
		echo "layout-topmetal2: no $(LAYOUT_STAGES)/final.gds yet, reading the grid of $(LAYOUT_STAGES)/floorplan.odb"; \
		CHECK_DATABASE=$(LAYOUT_STAGES)/floorplan.odb CHECK_DEF=$(LAYOUT_SCRATCH)/floorplan.def \
			openroad -no_init -no_splash -exit scripts/write_check_views.tcl >$(LAYOUT_SCRATCH)/floorplan_def.log 2>&1 \
			|| { echo "layout-topmetal2: FAIL writing the DEF, see $(LAYOUT_SCRATCH)/floorplan_def.log"; exit 1; }; \
		$(KLAYOUT_PYTHON) scripts/check_topmetal2.py $(LAYOUT_SCRATCH)/floorplan.def --top newburgh_chip; \
	fi

# Revision tie pairs, at the value that REVISION reads in this layout. A run with no value fails.
LAYOUT_CHECKS_REVISION := layout-revision-ties
REVISION_VALUE ?= 0x0200
.PHONY: $(LAYOUT_CHECKS_REVISION)

layout-revision-ties:
	@test -n "$(REVISION_VALUE)" || { echo "layout-revision-ties: FAIL no REVISION_VALUE given"; exit 1; }
	python3 scripts/check_revision_ties.py $(LAYOUT_STAGES)/final.def --value $(REVISION_VALUE)
