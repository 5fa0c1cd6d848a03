# ==============================================================================
# congestion.mk        Routing congestion map at global route
# ==============================================================================

# The database is named through "/./", which no rule's target has, so make
# takes it as a plain file: the map never runs the layout stages, and stops
# where the database is missing.
$(BUILD)/lir_groute.def: $(BUILD)/./11_groute.odb flow/export_groute.tcl $(ROUTABILITY_HOOK) $(FLOW_COMMON)
	$(call logged,export_groute,LIR_HOOK_ROUTABILITY=$(ROUTABILITY_HOOK) $(call run_layout,flow/export_groute.tcl))
	@grep '^Routability' $(LOGS)/export_groute.log

$(BUILD)/lir_congestion.png $(BUILD)/lir_congestion.txt &: $(BUILD)/lir_groute.def flow/picture_congestion.tcl $(FLOW_COMMON)
	$(call logged,picture_congestion,LIR_PICTURE_DEF=$< LIR_PICTURE=$(BUILD)/lir_congestion.png \
	  LIR_CONGESTION_TABLE=$(BUILD)/lir_congestion.txt LIR_PICTURE_CAPTION="$(call picture_caption,$(BUILD))" \
	  $(call run_picture,flow/picture_congestion.tcl))
	@cat $(BUILD)/lir_congestion.txt

.PHONY: congestion-map
congestion-map: $(BUILD)/lir_congestion.png $(BUILD)/lir_congestion.txt
