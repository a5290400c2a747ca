# Newburgh-RFP flow settings for OpenROAD-flow-scripts

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = newburgh_chip
export DESIGN_NICKNAME = newburgh
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(FLOW_ROOT)/,$(DESIGN_FILES))
export SDC_FILE ?= $(FLOW_ROOT)/flow/sdc/func.sdc

# SRAM and pad views at every corner. The SRAM's Liberty comes from the run-time copy that the
# Makefile writes, with the A_DOUT load limit in pF.
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIB_DIR ?= $(FLOW_ROOT)/build/newburgh/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export SKIP_REPORT_METRICS ?= 0

# Settings by stage. The Makefile restarts the flow from the first stage whose file changed.
include $(FLOW_ROOT)/flow/synth.mk
include $(FLOW_ROOT)/flow/floorplan.mk
include $(FLOW_ROOT)/flow/place.mk
include $(FLOW_ROOT)/flow/cts.mk
include $(FLOW_ROOT)/flow/route.mk
