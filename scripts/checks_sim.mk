# Own simulation checks

SIM_CHECKS := reset-xcheck scan-flush bist-final power-ratios sso-quiet-low
SIM_SCRATCH := $(CHECK_SCRATCH)/simchecks
BIST_BUILD ?= $(CHECK_BUILD)
BIST_WORK ?= $(SIM_SCRATCH)/bist

.PHONY: $(SIM_CHECKS)

# four-state RTL and netlist through the chip reset
reset-xcheck:
	python3 scripts/reset_xcheck.py --design $(CHECK_DESIGN) --netlist $(CHECK_BUILD)/synth.v \
		--work $(SIM_SCRATCH)/reset

# shift through every stitched chain
scan-flush:
	python3 scripts/scan_flush.py --build $(CHECK_BUILD) --work $(SIM_SCRATCH)/scan $(USED_SPARES_OPTION)

# March C- of all twelve macros over SPI, then again with one data bit of B2.1 stuck, which must
# fail on that macro alone, also with PIPELINE_RESET held through the run
bist-final:
	python3 scripts/bist_final.py --build $(BIST_BUILD) --work $(BIST_WORK)
	python3 scripts/bist_final.py --build $(BIST_BUILD) --work $(BIST_WORK) --stuck 2.1:37
	python3 scripts/bist_final.py --build $(BIST_BUILD) --work $(BIST_WORK) --stuck 2.1:37 --pipeline-reset

# idle and quarter rate against full load
power-ratios:
	python3 scripts/power_ratios.py --build $(CHECK_BUILD) --signoff $(CHECK_SIGNOFF) --design $(CHECK_DESIGN) \
		--work $(SIM_SCRATCH)/power --output $(CHECK_BUILD)/power_ratios.txt

# quiet low output at the fast corner while the east outputs switch together
sso-quiet-low:
	python3 scripts/sso/run_sso.py --cases chip --corners fast --build $(SIM_SCRATCH)/sso \
		--pad-rtl $(CHECK_RTL)/rfp_pad_output.sv --quiet-low-limit 0.8
