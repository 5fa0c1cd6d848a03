# ==============================================================================
# doc.mk               Pictures that the documents show
# ==============================================================================

# The README's small picture, the large routed one and the clock tree come
# from the closed block's final DEF. The drop map comes from a sign-off run
# that judged the same layout, named by IR_RUN.
DOC_IR_RUN ?= build/signoff/lir

.PHONY: doc-picture
doc-picture: picture
	cp $(BUILD)/lir_route.png doc/images/lir_route.png
	cp $(BUILD)/lir_layout.png doc/images/lir_layout.png
	cp $(BUILD)/lir_clock.png doc/images/lir_clock.png
	$(MAKE) --no-print-directory ir-map IR_RUN=$(DOC_IR_RUN)
	cp $(DOC_IR_RUN)/ir_map.png doc/images/lir_ir.png
