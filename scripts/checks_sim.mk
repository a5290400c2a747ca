# Own simulation checks

SIM_CHECKS := reset-xcheck scan-flush power-ratios sso-quiet-low

.PHONY: $(SIM_CHECKS)

# four-state RTL and netlist through the chip reset
reset-xcheck:
	python3 scripts/reset_xcheck.py --netlist build/newburgh/synth.v

# shift through every stitched chain
scan-flush:
	python3 scripts/scan_flush.py

# idle and quarter rate against full load
power-ratios:
	python3 scripts/power_ratios.py

# quiet low output at the fast corner while the east outputs switch together
sso-quiet-low:
	python3 scripts/sso/run_sso.py --cases chip --corners fast --build build/simchecks/sso --quiet-low-limit 0.8
