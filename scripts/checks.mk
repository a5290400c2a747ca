# Own checks

# database, sign-off folder and sources under check
CHECK_BUILD ?= build/newburgh
CHECK_SIGNOFF ?= build/signoff/newburgh
CHECK_DESIGN ?= design.json
CHECK_RTL ?= rtl
CHECK_CONFIG ?= flow/config.mk
CHECK_SDC ?= flow/sdc
CHECK_SCRATCH ?= build

# Spares that an ECO connected, one name a line. Without a list every spare must be open.
CHECK_USED_SPARES ?=
USED_SPARES_OPTION = $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES))

-include scripts/checks_sim.mk
-include scripts/checks_layout.mk

# Check that no signal wire runs above Metal5. The sign-off routing check also counts the ports,
# whose pins are the bond pads on TopMetal2, so this check stands in for it.
.PHONY: layout-signal-layers
layout-signal-layers: $(CHECK_BUILD)/final.def
	python3 scripts/check_signal_layers.py $(CHECK_BUILD)/final.def
LAYOUT_CHECKS += layout-signal-layers

# Checks that only the database under check has come in through CHECK_EXTRA.
CHECK_EXTRA ?= $(LAYOUT_CHECKS_REVISION)

.PHONY: own-checks
own-checks: $(SIM_CHECKS) $(LAYOUT_CHECKS) $(CHECK_EXTRA)
	@test -n "$(SIM_CHECKS)" || { echo "own checks: no simulation checks defined"; exit 1; }
	@test -n "$(LAYOUT_CHECKS)" || { echo "own checks: no layout checks defined"; exit 1; }
	@echo "own checks passed on $(CHECK_BUILD): $(strip $(SIM_CHECKS) $(LAYOUT_CHECKS) $(CHECK_EXTRA))"
