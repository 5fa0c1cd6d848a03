# ==============================================================================
# doc.mk               Pictures that the documents show
# ==============================================================================

# The README's picture is the routed layout, drawn by flow/picture.tcl.
.PHONY: doc-picture
doc-picture: picture
	cp $(BUILD)/lir_route.png doc/images/lir_route.png
