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

# Checks that only the database under check has, such as the ECO's revision ties, come in
# through CHECK_EXTRA.
CHECK_EXTRA ?=

.PHONY: own-checks
own-checks: $(SIM_CHECKS) $(LAYOUT_CHECKS) $(CHECK_EXTRA)
	@test -n "$(SIM_CHECKS)" || { echo "own checks: no simulation checks defined"; exit 1; }
	@test -n "$(LAYOUT_CHECKS)" || { echo "own checks: no layout checks defined"; exit 1; }
	@echo "own checks passed on $(CHECK_BUILD): $(strip $(SIM_CHECKS) $(LAYOUT_CHECKS) $(CHECK_EXTRA))"

# Run every own check on the ECO database and its patched sources, with scratch folders of its
# own so that it can run beside release 1.1's checks.
ECO_CHECK_SETTINGS := CHECK_BUILD=build/newburgh_eco CHECK_SIGNOFF=build/signoff/newburgh_eco \
	CHECK_DESIGN=build/newburgh_eco/design.json CHECK_RTL=build/newburgh_eco/src/rtl \
	CHECK_SCRATCH=build/checks_eco CHECK_EXTRA="$(LAYOUT_CHECKS_ECO)" REVISION_VALUE=0x0102

.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

# Release 1.3 is a metal-only change of release 1.2 that connects some of its spares, which the
# ECO stage lists in used_spares.txt.
ECO13_CHECK_SETTINGS := CHECK_BUILD=build/newburgh_eco13 CHECK_SIGNOFF=build/signoff/newburgh_eco13 \
	CHECK_DESIGN=build/newburgh_eco13/design.json CHECK_RTL=build/newburgh_eco13/src/rtl \
	CHECK_SCRATCH=build/checks_eco13 CHECK_EXTRA="$(LAYOUT_CHECKS_ECO)" REVISION_VALUE=0x0103 \
	CHECK_USED_SPARES=build/newburgh_eco13/used_spares.txt

.PHONY: own-checks-eco13
own-checks-eco13:
	$(MAKE) --no-print-directory own-checks $(ECO13_CHECK_SETTINGS)
