# ==============================================================================
# mutant.mk            Mutant proofs, and the bench run of the output gate
# ==============================================================================

include tools/mutant.mk

# One mutant a run, named by its sed script in tests/cases: make mutant-proof
# MUTANT=tok_sel_reset. Each names the unit it edits and the levels it is
# proved at.
MUTANT         ?= out_gate_reset
MUTANT_DIR     := build/mutant/$(MUTANT)
MUTANT_SED     := tests/cases/$(MUTANT).sed
MUTANT_SOURCES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

MUTANT_UNIT_out_gate_reset     := lir_record.sv
MUTANT_LEVELS_out_gate_reset   := module top
MUTANT_UNIT_out_gate_always    := lir_record.sv
MUTANT_LEVELS_out_gate_always  := top
MUTANT_UNIT_tok_sel_reset      := lir_update.sv
MUTANT_LEVELS_tok_sel_reset    := top
MUTANT_UNIT_tok_op_hold        := lir_update.sv
MUTANT_LEVELS_tok_op_hold      := top

MUTANT_UNIT    := $(MUTANT_UNIT_$(MUTANT))
MUTANT_LEVELS  := $(MUTANT_LEVELS_$(MUTANT))

MUTANT_TOP_module   := lir_record
MUTANT_UNITS_module := lir_pkg.sv lir_record.sv lir_sram_2048x39.sv lir_clock_gate.sv
MUTANT_TOP_top      := lir
MUTANT_UNITS_top    := $(notdir $(MUTANT_SOURCES))

# ------------------------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------------------------
$(MUTANT_DIR)/rtl.stamp: $(MUTANT_SOURCES) $(MUTANT_SED)
	@[ -n "$(MUTANT_UNIT)" ] || { echo "no mutant named $(MUTANT)"; exit 1; }
	@rm -rf $(MUTANT_DIR)/rtl && mkdir -p $(MUTANT_DIR)/rtl
	@cp $(MUTANT_SOURCES) $(MUTANT_DIR)/rtl/
	@sed -i -f $(MUTANT_SED) $(MUTANT_DIR)/rtl/$(MUTANT_UNIT)
	@if cmp -s rtl/$(MUTANT_UNIT) $(MUTANT_DIR)/rtl/$(MUTANT_UNIT); then \
	  echo "$(MUTANT_SED) no longer changes $(MUTANT_UNIT)"; exit 1; fi
	@touch $@

# ------------------------------------------------------------------------------
# Proof at the unit and at the top
# ------------------------------------------------------------------------------
# Each level compares the RTL with itself, which must pass, and with the
# mutated copy.
$(MUTANT_DIR)/%/ref/original.v: $(MUTANT_SOURCES)
	@mkdir -p $(@D)
	@$(call mutant_reference,$@,$(MUTANT_TOP_$*),$(addprefix rtl/,$(MUTANT_UNITS_$*)),$(MUTANT_REF_OPTIONS_$*)) \
	  > $(@D)/original.out 2>&1 || { tail -n 20 $(@D)/original.out; exit 1; }

$(MUTANT_DIR)/%/ref/mutant.v: $(MUTANT_DIR)/rtl.stamp
	@mkdir -p $(@D)
	@$(call mutant_reference,$@,$(MUTANT_TOP_$*),$(addprefix $(MUTANT_DIR)/rtl/,$(MUTANT_UNITS_$*)),$(MUTANT_REF_OPTIONS_$*)) \
	  > $(@D)/mutant.out 2>&1 || { tail -n 20 $(@D)/mutant.out; exit 1; }

$(MUTANT_DIR)/%/net/original.v: $(MUTANT_DIR)/%/ref/original.v
	@mkdir -p $(@D)
	@$(call mutant_lower,$<,$(MUTANT_TOP_$*),$@)

$(MUTANT_DIR)/%/net/mutant.v: $(MUTANT_DIR)/%/ref/mutant.v
	@mkdir -p $(@D)
	@$(call mutant_lower,$<,$(MUTANT_TOP_$*),$@)

$(MUTANT_DIR)/%/original.yaml: $(MUTANT_DIR)/%/net/original.v tools/mutant.mk
	$(call mutant_job,$@,$(MUTANT_TOP_$*),original,$(MUTANT_CLAIM_$*))

$(MUTANT_DIR)/%/mutant.yaml: $(MUTANT_DIR)/%/net/mutant.v tools/mutant.mk
	$(call mutant_job,$@,$(MUTANT_TOP_$*),mutant,$(MUTANT_CLAIM_$*))

MUTANT_JOBS := $(foreach level,$(MUTANT_LEVELS),$(MUTANT_DIR)/$(level)/original.yaml $(MUTANT_DIR)/$(level)/mutant.yaml)

# References and lowered copies are kept for a look at the trace
.SECONDARY: $(foreach level,$(MUTANT_LEVELS),$(foreach design,original mutant,\
              $(MUTANT_DIR)/$(level)/ref/$(design).v $(MUTANT_DIR)/$(level)/net/$(design).v))

.PHONY: mutant-proof
mutant-proof: SHELL := /bin/bash
mutant-proof: $(MUTANT_JOBS)
	@[ -n "$(MUTANT_LEVELS)" ] || { echo "no mutant named $(MUTANT)"; exit 1; }
	@failed=""; \
	for level in $(MUTANT_LEVELS); do \
	  for design in original mutant; do \
	    $(call mutant_prove,$(MUTANT_DIR)/$$level,$$design); \
	    printf '%-7s %-9s %-24s %5d s  %s\n' $$level $$design "$$verdict" $$seconds "$$why"; \
	    if [ $$design = original ] && [ $$status -ne 0 ]; then failed="$$failed $$level/$$design"; fi; \
	    if [ $$status -gt 1 ]; then failed="$$failed $$level/$$design"; fi; \
	    if [ $$level = top ] && [ $$design = mutant ]; then observable=$$status; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proof undecided or broken:$$failed"; exit 1; fi; \
	if [ "$$observable" = 1 ]; then echo "the mutant changes the ports of lir, trace in $(MUTANT_DIR)/top/mutant.vcd"; \
	else echo "the mutant is equivalent at the ports of lir"; fi

# ------------------------------------------------------------------------------
# Bench run that catches it
# ------------------------------------------------------------------------------
# Both runs start from zeros, so the mutant is caught at the core reset in
# mid-traffic and not by the value out_desc takes at power-up.
MUTANT_RUN    := +test=core_reset +sram_fill=ones +idle_zero
MUTANT_BINARY := $(MUTANT_DIR)/bench/lir_tb

$(MUTANT_BINARY): $(MUTANT_DIR)/rtl.stamp $(BENCH_TB)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(@D) -o lir_tb \
	  $(addprefix $(MUTANT_DIR)/rtl/,$(notdir $(MUTANT_SOURCES))) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

.PHONY: mutant-bench
mutant-bench: SHELL := /bin/bash
mutant-bench: $(BENCH_BINARY) $(MUTANT_BINARY) tests/cases/core_reset.txt
	@for design in original mutant; do \
	  binary=$(BENCH_BINARY); [ $$design = mutant ] && binary=$(MUTANT_BINARY); \
	  $$binary +verilator+rand+reset+0 $(MUTANT_RUN) +period_ns=$(BENCH_PERIOD) > $(MUTANT_DIR)/bench/$$design.log 2>&1; \
	  grep -m 1 '^ERROR' $(MUTANT_DIR)/bench/$$design.log; \
	  echo "$$design: $$(grep -v '^- ' $(MUTANT_DIR)/bench/$$design.log | tail -n 1)"; \
	done; \
	[ "$$(grep -v '^- ' $(MUTANT_DIR)/bench/original.log | tail -n 1)" = "BENCH PASS" ] \
	  && [ "$$(grep -v '^- ' $(MUTANT_DIR)/bench/mutant.log | tail -n 1)" = "BENCH FAIL" ] \
	  && echo "the core_reset run passes on the RTL and fails on the mutant"
