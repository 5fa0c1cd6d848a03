# ==============================================================================
# doc.mk               Pictures that the documents show
# ==============================================================================

# The README's small picture, the large routed one and the clock tree come
# from a database's final DEF. The drop map comes from a sign-off run that
# judged the same layout, named by IR_RUN. Pictures are drawn only from a
# tree without changes to tracked files, so that the commit in each caption
# holds every file that made it.
DOC_IR_RUN ?= build/signoff/lir

.PHONY: doc-clean-tree doc-picture doc-picture-fast doc-picture-eco-sweep
doc-clean-tree:
	@git diff --quiet HEAD -- || { echo "tracked files differ from $$(git rev-parse --short HEAD): commit them before drawing"; exit 1; }

doc-picture: doc-clean-tree
	rm -f $(BUILD)/lir_route.png $(BUILD)/lir_layout.png $(BUILD)/lir_clock.png
	$(MAKE) --no-print-directory picture
	cp $(BUILD)/lir_route.png doc/images/lir_route.png
	cp $(BUILD)/lir_layout.png doc/images/lir_layout.png
	cp $(BUILD)/lir_clock.png doc/images/lir_clock.png
	$(MAKE) --no-print-directory ir-map IR_RUN=$(DOC_IR_RUN)
	cp $(DOC_IR_RUN)/ir_map.png doc/images/lir_ir.png

# The grade's pictures, from its build and the sign-off run named by
# FAST_IR_RUN
FAST_IR_RUN ?= build/signoff/lir_fast

doc-picture-fast: doc-clean-tree
	$(MAKE) --no-print-directory eco-src
	rm -f build/fast/lir_route.png build/fast/lir_layout.png build/fast/lir_clock.png
	$(MAKE) --no-print-directory GRADE=fast picture
	cp build/fast/lir_route.png doc/images/lir_fast_route.png
	cp build/fast/lir_layout.png doc/images/lir_fast_layout.png
	cp build/fast/lir_clock.png doc/images/lir_fast_clock.png
	$(MAKE) --no-print-directory GRADE=fast ir-map IR_RUN=$(FAST_IR_RUN)
	cp $(FAST_IR_RUN)/ir_map.png doc/images/lir_fast_ir.png

# The 1.1 GHz sweep change's picture, from its released build
doc-picture-eco-sweep: doc-clean-tree
	rm -f $(ESW_BUILD)/lir_sweep.png $(ESW_BUILD)/lir_sweep_zoom.png
	$(MAKE) --no-print-directory eco-sweep-picture
	cp $(ESW_BUILD)/lir_sweep.png doc/images/lir_eco_sweep.png
	cp $(ESW_BUILD)/lir_sweep_zoom.png doc/images/lir_eco_sweep_root.png

# The compact derivative's pictures and congestion map, from its build and
# the sign-off run named by COMPACT_IR_RUN
COMPACT_IR_RUN ?= build/signoff/lir_compact

.PHONY: doc-picture-compact
doc-picture-compact: doc-clean-tree
	$(MAKE) --no-print-directory sweep-src
	rm -f build/compact/lir_route.png build/compact/lir_layout.png build/compact/lir_clock.png \
	  build/compact/lir_congestion.png build/compact/lir_congestion.txt
	$(MAKE) --no-print-directory GRADE=compact picture congestion-map
	cp build/compact/lir_route.png doc/images/lir_compact_route.png
	cp build/compact/lir_layout.png doc/images/lir_compact_layout.png
	cp build/compact/lir_clock.png doc/images/lir_compact_clock.png
	cp build/compact/lir_congestion.png doc/images/lir_compact_congestion.png
	$(MAKE) --no-print-directory GRADE=compact ir-map IR_RUN=$(COMPACT_IR_RUN)
	cp $(COMPACT_IR_RUN)/ir_map.png doc/images/lir_compact_ir.png

# The power change's pictures, its drop map from the sign-off run named by
# COMPACT_LP_IR_RUN, and its macro power beside that of the derivative's
# run named by COMPACT_IR_RUN
COMPACT_LP_IR_RUN ?= build/signoff/lir_compact_lp

.PHONY: doc-picture-compact-lp
doc-picture-compact-lp: doc-clean-tree
	$(MAKE) --no-print-directory power-src
	rm -f build/compact_lp/lir_route.png build/compact_lp/lir_layout.png build/compact_lp/lir_clock.png \
	  build/compact_lp/lir_macro_power.png build/compact_lp/lir_macro_power.txt
	$(MAKE) --no-print-directory GRADE=compact_lp picture
	cp build/compact_lp/lir_route.png doc/images/lir_compact_lp_route.png
	cp build/compact_lp/lir_layout.png doc/images/lir_compact_lp_layout.png
	cp build/compact_lp/lir_clock.png doc/images/lir_compact_lp_clock.png
	$(MAKE) --no-print-directory GRADE=compact_lp ir-map IR_RUN=$(COMPACT_LP_IR_RUN)
	cp $(COMPACT_LP_IR_RUN)/ir_map.png doc/images/lir_compact_lp_ir.png
	$(MAKE) --no-print-directory GRADE=compact_lp macro-power-map \
	  MACRO_POWER_RUN_A=$(COMPACT_IR_RUN) MACRO_POWER_RUN_B=$(COMPACT_LP_IR_RUN)
	cp build/compact_lp/lir_macro_power.png doc/images/lir_compact_lp_macro_power.png

# The node-wide derivative's pictures, its congestion map at global route
# and its drop map from the sign-off run named by COMPACT_WIDE_IR_RUN
COMPACT_WIDE_IR_RUN ?= build/signoff/lir_compact_wide

.PHONY: doc-picture-compact-wide
doc-picture-compact-wide: doc-clean-tree
	$(MAKE) --no-print-directory wide-src
	rm -f build/compact_wide/lir_route.png build/compact_wide/lir_layout.png build/compact_wide/lir_clock.png \
	  build/compact_wide/lir_congestion.png build/compact_wide/lir_congestion.txt
	$(MAKE) --no-print-directory GRADE=compact_wide picture congestion-map
	cp build/compact_wide/lir_route.png doc/images/lir_compact_wide_route.png
	cp build/compact_wide/lir_layout.png doc/images/lir_compact_wide_layout.png
	cp build/compact_wide/lir_clock.png doc/images/lir_compact_wide_clock.png
	cp build/compact_wide/lir_congestion.png doc/images/lir_compact_wide_congestion.png
	$(MAKE) --no-print-directory GRADE=compact_wide ir-map IR_RUN=$(COMPACT_WIDE_IR_RUN)
	cp $(COMPACT_WIDE_IR_RUN)/ir_map.png doc/images/lir_compact_wide_ir.png

# The 1.3 GHz grade of the node-wide derivative: its pictures, its
# congestion map at global route and its drop map from the sign-off run
# named by COMPACT_WIDE_FAST_IR_RUN
COMPACT_WIDE_FAST_IR_RUN ?= build/signoff/lir_compact_wide_fast

.PHONY: doc-picture-compact-wide-fast
doc-picture-compact-wide-fast: doc-clean-tree
	$(MAKE) --no-print-directory wide-src
	rm -f build/compact_wide_fast/lir_route.png build/compact_wide_fast/lir_layout.png \
	  build/compact_wide_fast/lir_clock.png build/compact_wide_fast/lir_congestion.png \
	  build/compact_wide_fast/lir_congestion.txt
	$(MAKE) --no-print-directory GRADE=compact_wide_fast picture congestion-map
	cp build/compact_wide_fast/lir_route.png doc/images/lir_compact_wide_fast_route.png
	cp build/compact_wide_fast/lir_layout.png doc/images/lir_compact_wide_fast_layout.png
	cp build/compact_wide_fast/lir_clock.png doc/images/lir_compact_wide_fast_clock.png
	cp build/compact_wide_fast/lir_congestion.png doc/images/lir_compact_wide_fast_congestion.png
	$(MAKE) --no-print-directory GRADE=compact_wide_fast ir-map IR_RUN=$(COMPACT_WIDE_FAST_IR_RUN)
	cp $(COMPACT_WIDE_FAST_IR_RUN)/ir_map.png doc/images/lir_compact_wide_fast_ir.png

# The routed layouts of release 1.8's ECOs on the closed block and on the
# 1.3 GHz grade of the node-wide derivative, from their mend builds
# (make lir-mend, make compact-wide-fast-mend)
.PHONY: doc-picture-mend
doc-picture-mend: doc-clean-tree
	rm -f build/lir_mend/lir_route.png build/lir_mend/lir_layout.png \
	  build/compact_wide_fast_mend/lir_route.png build/compact_wide_fast_mend/lir_layout.png
	$(MAKE) --no-print-directory wide-src
	$(MAKE) --no-print-directory build/lir_mend/lir_route.png
	$(MAKE) --no-print-directory GRADE=compact_wide_fast build/compact_wide_fast_mend/lir_route.png
	cp build/lir_mend/lir_route.png doc/images/lir_mend_route.png
	cp build/lir_mend/lir_layout.png doc/images/lir_mend_layout.png
	cp build/compact_wide_fast_mend/lir_route.png doc/images/lir_compact_wide_fast_mend_route.png
	cp build/compact_wide_fast_mend/lir_layout.png doc/images/lir_compact_wide_fast_mend_layout.png
