# Final stage: metal fill, GDS, seal ring and front-end fill

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIDE := $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/floorplan.mk))

# Put the seal ring into the top cell of a GDS, then the front-end fill and the rest of the metal
# fill inside it. Every release's final stage calls this. The kit's own filler script had not
# finished its Activ and GatPoly step after 27 minutes on this die.
# $(1) GDS from ORFS, $(2) sealed scratch file, $(3) sealed and filled GDS
define seal_and_fill
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd input=$(1) -rd output=$(2)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) FILL_THREADS=$(NUM_CORES) klayout -n sg13g2 -zz -r $(SCRIPTS)/fill.py \
	  -rd input=$(2) -rd output=$(3).new
	mv $(3).new $(3)
	rm $(2)
endef

# Metal fill and the final database and DEF, which ORFS writes before extraction, then the sealed
# and filled GDS.
$(BUILD)/final.gds: $(BUILD)/final.stamp $(BUILD)/eco3.odb
	$(call run_stage,final,eco3,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,6_final,6_final)
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	$(ORFS) do-gds
	$(call seal_and_fill,$(RESULTS)/6_final.gds,$(BUILD)/sealed.gds,$@)
