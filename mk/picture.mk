# ==============================================================================
# picture.mk           Layout pictures of the closed and the ECO database
# ==============================================================================

# Each picture names its build folder and commit in its caption, drawn in the
# picture and written beside it as a .txt file.
# PICTURE_RUN names the run whose layout is drawn.
PICTURE_RUN     ?=
picture_commit  = $$(git describe --always --dirty)
picture_caption = lir  $(1)  $(if $(PICTURE_RUN),run $(PICTURE_RUN)  )$(picture_commit)

$(BUILD)/lir_place.png: $(BUILD)/lir_place.def flow/picture.tcl
	$(call logged,picture,LIR_PICTURE_DEF=$< LIR_PICTURE=$@ $(call run_picture,flow/picture.tcl))

# The README picture and the large one come from one session.
%/lir_route.png %/lir_layout.png: %/final/lir.def flow/picture.tcl $(FLOW_COMMON)
	$(call logged,picture_route,LIR_PICTURE_DEF=$< LIR_PICTURE=$*/lir_route.png \
	  LIR_PICTURE_LARGE=$*/lir_layout.png LIR_PICTURE_CAPTION="$(call picture_caption,$*)" \
	  $(call run_picture,flow/picture.tcl),$*/logs)
	@echo "Routed layout of lir in $*$(if $(PICTURE_RUN), (run $(PICTURE_RUN))) at commit $(picture_commit), drawn from $<" \
	  | tee $*/lir_layout.txt > $*/lir_route.txt

%/lir_clock.png: %/final/lir.def flow/picture_clock.tcl $(FLOW_COMMON)
	$(call logged,picture_clock,LIR_PICTURE_DEF=$< LIR_PICTURE=$@ LIR_PICTURE_CAPTION="$(call picture_caption,$*)" \
	  $(call run_picture,flow/picture_clock.tcl),$*/logs)
	@{ echo "Clock tree of clk in $*$(if $(PICTURE_RUN), (run $(PICTURE_RUN))) at commit $(picture_commit), drawn from $<"; \
	   sed -n '/^Nets of the clk tree/,$$p' $*/logs/picture_clock.log; } > $*/lir_clock.txt

.PHONY: picture picture-eco
picture: $(BUILD)/lir_place.png $(BUILD)/lir_route.png $(BUILD)/lir_layout.png $(BUILD)/lir_clock.png
picture-eco: $(ECO_BUILD)/lir_route.png $(ECO_BUILD)/lir_layout.png $(ECO_BUILD)/lir_clock.png
