# Own checks

-include scripts/checks_sim.mk
-include scripts/checks_layout.mk

# Check that no signal wire runs above Metal5. The sign-off routing check also counts the ports,
# whose pins are the bond pads on TopMetal2, so this check stands in for it.
.PHONY: layout-signal-layers
layout-signal-layers: build/newburgh/final.def
	python3 scripts/check_signal_layers.py build/newburgh/final.def
LAYOUT_CHECKS += layout-signal-layers

.PHONY: own-checks
own-checks: $(SIM_CHECKS) $(LAYOUT_CHECKS)
	@test -n "$(SIM_CHECKS)" || { echo "own checks: no simulation checks defined"; exit 1; }
	@test -n "$(LAYOUT_CHECKS)" || { echo "own checks: no layout checks defined"; exit 1; }
	@echo "own checks passed: $(SIM_CHECKS) $(LAYOUT_CHECKS)"
