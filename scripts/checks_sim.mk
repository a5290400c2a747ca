# Own simulation checks

SIM_CHECKS := reset-xcheck scan-flush bist-final power-ratios sso-quiet-low
BIST_BUILD ?= build/newburgh
BIST_WORK ?= build/simchecks/bist

.PHONY: $(SIM_CHECKS)

# four-state RTL and netlist through the chip reset
reset-xcheck:
	python3 scripts/reset_xcheck.py --netlist build/newburgh/synth.v

# shift through every stitched chain
scan-flush:
	python3 scripts/scan_flush.py

# March C- of all twelve macros over SPI, then again with one data bit of B2.1 stuck, which must
# fail on that macro alone
bist-final:
	python3 scripts/bist_final.py --build $(BIST_BUILD) --work $(BIST_WORK)
	python3 scripts/bist_final.py --build $(BIST_BUILD) --work $(BIST_WORK) --stuck 2.1:37

# idle and quarter rate against full load
power-ratios:
	python3 scripts/power_ratios.py

# quiet low output at the fast corner while the east outputs switch together
sso-quiet-low:
	python3 scripts/sso/run_sso.py --cases chip --corners fast --build build/simchecks/sso --quiet-low-limit 0.8
