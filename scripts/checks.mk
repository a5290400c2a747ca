# Own checks

-include scripts/checks_sim.mk
-include scripts/checks_layout.mk

.PHONY: own-checks
own-checks: $(SIM_CHECKS) $(LAYOUT_CHECKS)
	@test -n "$(SIM_CHECKS)" || { echo "own checks: no simulation checks defined"; exit 1; }
	@test -n "$(LAYOUT_CHECKS)" || { echo "own checks: no layout checks defined"; exit 1; }
	@echo "own checks passed: $(SIM_CHECKS) $(LAYOUT_CHECKS)"
