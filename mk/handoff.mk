# ==============================================================================
# handoff.mk           Hand-off views of the closed and the ECO database
# ==============================================================================

# Every rule takes the build folder as its stem and reads only its final/
# views, so build/lir and build/eco are handed off by the same rules.
ECO_BUILD       ?= build/eco
ECO_START       ?= $(BUILD)/14_eco.odb
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS   := lir.gds lir.lef lir.v lir_physical.v $(HANDOFF_CORNERS:%=lir_%.spef) \
                   $(HANDOFF_CORNERS:%=lir_%.lib) lir_func.sdc lir_shift.sdc
HANDOFF_CHECKS  := views netlist@func netlist@shift physical

# $(call handoff_files,BUILD_FOLDER)
handoff_files = $(addprefix $(1)/handoff/,$(HANDOFF_VIEWS) MANIFEST.json) $(1)/stamps/handoff_check

.PHONY: handoff handoff-eco
handoff: $(call handoff_files,$(BUILD))
handoff-eco: $(call handoff_files,$(ECO_BUILD))

# ------------------------------------------------------------------------------
# Final views as they are
# ------------------------------------------------------------------------------
%/handoff/lir.gds: %/final/lir.gds
	@mkdir -p $(@D)
	cp $< $@

%/handoff/lir_func.sdc: %/final/lir_func.sdc
	@mkdir -p $(@D)
	cp $< $@

%/handoff/lir_shift.sdc: %/final/lir_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------
%/handoff/lir.lef %/handoff/lir.v %/handoff/lir_physical.v %/handoff/lir_ss.spef %/handoff/lir_tt.spef %/handoff/lir_ff.spef: \
        %/final/lir.def flow/handoff_layout.tcl $(FLOW_COMMON)
	$(call logged,handoff_layout,LIR_BUILD=$* $(call run_layout,flow/handoff_layout.tcl),$*/logs)

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------
# One session a corner, one after the other.
# $(call timing_view,CORNER,CORNER_BEFORE)
define timing_view
%/handoff/lir_$(1).lib: %/final/lir.def %/handoff/lir_$(1).spef flow/handoff.tcl $(FLOW_COMMON) $(SDC_FILES) \
        $(if $(2),| %/handoff/lir_$(2).lib)
	$$(call logged,handoff_$(1),LIR_BUILD=$$* LIR_CORNER=$(1) $$(call run_layout,flow/handoff.tcl),$$*/logs)
endef

$(eval $(call timing_view,ss,))
$(eval $(call timing_view,tt,ss))
$(eval $(call timing_view,ff,tt))

# ------------------------------------------------------------------------------
# Read-back checks
# ------------------------------------------------------------------------------
# Each view is read back in a session of its own and compared with the final
# DEF. A fault fails the hand-off before its manifest is written.
%/stamps/handoff_check: $(addprefix %/handoff/,$(HANDOFF_VIEWS)) flow/handoff_check.tcl
	@mkdir -p $(@D) $*/logs
	@for entry in $(HANDOFF_CHECKS); do \
	  check=$${entry%@*}; mode=$${entry#*@}; log=$*/logs/handoff_check_$${entry/@/_}.log; \
	  LIR_BUILD=$* LIR_CHECK=$$check LIR_CHECK_MODE=$$mode $(call run_layout,flow/handoff_check.tcl) > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(abstract|liberty|netlist|timing|FAULT) ' $$log; \
	  tail -n 1 $$log; \
	  [ $$status -eq 0 ] || { echo "read-back check $$entry failed, see $$log"; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
# Rewritten on every call, because the commit may change while the views
# do not.
%/handoff/MANIFEST.json: $(addprefix %/handoff/,$(HANDOFF_VIEWS)) %/stamps/handoff_check \
        flow/handoff_manifest.py FORCE
	python3 flow/handoff_manifest.py --build $* $(if $(filter $(ECO_BUILD),$*),--start $(ECO_START))$(if $(filter $(ESW_BUILD),$*),--start $(ESW_CLOSED)/final/lir.def) \
	  $(@D) $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
# Checks on bad views
# ------------------------------------------------------------------------------
# The read-back checks must fail on an abstract without one pin, a timing
# view cut short, a netlist without one cell and a SPEF without one net.
HANDOFF_BAD := $(BUILD)/tests/handoff

.PHONY: handoff-check-fails
handoff-check-fails: $(call handoff_files,$(BUILD))
	@rm -rf $(HANDOFF_BAD)
	@for case in pin view cell net; do \
	  mkdir -p $(HANDOFF_BAD)/$$case/handoff $(HANDOFF_BAD)/$$case/logs; \
	  ln -s $(abspath $(BUILD)/final) $(HANDOFF_BAD)/$$case/final; \
	  for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(BUILD)/handoff)/$$view $(HANDOFF_BAD)/$$case/handoff/; done; \
	done
	@rm $(HANDOFF_BAD)/pin/handoff/lir.lef $(HANDOFF_BAD)/view/handoff/lir_tt.lib \
	  $(HANDOFF_BAD)/cell/handoff/lir.v $(HANDOFF_BAD)/net/handoff/lir_ss.spef
	@sed '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(BUILD)/handoff/lir.lef > $(HANDOFF_BAD)/pin/handoff/lir.lef
	@head -c 200000 $(BUILD)/handoff/lir_tt.lib > $(HANDOFF_BAD)/view/handoff/lir_tt.lib
	@awk '/^ [A-Za-z0-9_]+_ASAP7_75t_[RLS]+ / && !done { skip = 1; done = 1 } \
	      !skip { print } skip && /;$$/ { skip = 0 }' $(BUILD)/handoff/lir.v > $(HANDOFF_BAD)/cell/handoff/lir.v
	@awk '/^\*D_NET / && !done { skip = 1; done = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(BUILD)/handoff/lir_ss.spef > $(HANDOFF_BAD)/net/handoff/lir_ss.spef
	@for entry in pin@views view@views cell@netlist@func net@netlist@func; do \
	  case=$${entry%%@*}; rest=$${entry#*@}; check=$${rest%@*}; mode=$${rest#*@}; \
	  log=$(HANDOFF_BAD)/$$case/logs/check.log; \
	  if LIR_BUILD=$(HANDOFF_BAD)/$$case LIR_CHECK=$$check LIR_CHECK_MODE=$$mode \
	       $(call run_layout,flow/handoff_check.tcl) > $$log 2>&1; then \
	    echo "read-back check $$check passed the bad $$case"; exit 1; \
	  else grep -E '^FAULT |ERROR' $$log | head -2; \
	    echo "read-back check $$check failed on the bad $$case, as it must"; fi; \
	done
