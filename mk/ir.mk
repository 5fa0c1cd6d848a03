# ==============================================================================
# ir.mk                Static IR drop run and its map
# ==============================================================================

IR_RUN     ?= build/signoff/ir
IR_MAP     ?= $(IR_RUN)/ir_map
IR_PYTHON  ?= $(or $(PYTHON_EXE),python3)
MACRO_LEFS  = $(shell echo 'source flow/config.tcl; puts [lmap master $$sram_masters { string cat $$platform_dir/lef/$$master.lef }]' | tclsh)

# The map is drawn whatever the verdict, and the verdict is kept.
.PHONY: ir ir-map macro-power-map
ir: $(FINAL)/lir.def
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only power,ir --out $(IR_RUN) -j 4; status=$$?; \
	$(MAKE) --no-print-directory ir-map IR_RUN=$(IR_RUN); exit $$status

ir-map:
	$(IR_PYTHON) flow/ir_map.py $(IR_RUN) $(IR_MAP).png $(IR_MAP).txt --lef $(MACRO_LEFS)

# Macro power of two sign-off runs side by side, the first the reference
MACRO_POWER_RUN_A ?= build/signoff/lir_compact
MACRO_POWER_RUN_B ?= build/signoff/lir_compact_lp
MACRO_POWER_MAP   ?= $(BUILD)/lir_macro_power
MACRO_POWER_LEFS  ?= $(MACRO_LEFS)

macro-power-map:
	$(IR_PYTHON) flow/macro_power_map.py $(MACRO_POWER_RUN_A) $(MACRO_POWER_RUN_B) \
	  $(MACRO_POWER_MAP).png $(MACRO_POWER_MAP).txt --lef $(MACRO_POWER_LEFS)
