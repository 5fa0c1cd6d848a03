# ==============================================================================
# checks.mk            Reset check and scan shift on netlists
# ==============================================================================

include tools/checks.mk

CHECKS_DIR     ?= build/checks
CHECK_JOBS     := 3
CHECK_LIMIT_S  := 600
CHECK_RTL      ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Either netlist can be the final one ($(BUILD)/final/lir.v).
XCHECK_NETLIST ?= $(BUILD)/synth/lir_synth.v
XCHECK_CYCLES  ?= 3000
SCAN_NETLIST   ?= $(CHECKS_DIR)/scan/lir_place.v
BROKEN_CHAIN   := 3

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# The kit has models of its RVT cells alone. The LVT and SLVT cells behave
# the same, so their models are the RVT ones renamed, made at run time.
# Netlists take the kit's clock gate model, while the RTL takes the one in
# tb/models, and both take the SRAM models there.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS     := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
VT_MODELS      := $(foreach vt,LVT SLVT,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECKS_DIR)/models/%,$(subst _RVT_,_$(vt)_,$(RVT_MODELS))))
NETLIST_MODELS := $(RVT_MODELS) $(VT_MODELS) $(CELL_MODEL_DIR)/empty.v $(wildcard tb/models/fakeram*.sv)

$(CHECKS_DIR)/models/%.v:
	@mkdir -p $(@D)
	@vt=$$(echo $* | sed -E 's/.*_(S?LVT)_.*/\1/'); \
	suffix=$${vt%VT}; \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $(CELL_MODEL_DIR)/$$(echo $* | sed "s/_$${vt}_/_RVT_/").v > $@

# ------------------------------------------------------------------------------
# Run and verdict
# ------------------------------------------------------------------------------
# $(call check_run,LOG,WORD,COMMAND) runs one simulation under the time limit
# and prints its verdict line. A run cut off, one that ends without a
# verdict, and one that exits with an error after a PASS all print FAIL.
define check_run
timeout $(CHECK_LIMIT_S) $(3) > $(1) 2>&1; \
status=$$?; \
line=$$(grep -E '^$(2) (PASS|FAIL)' $(1) | tail -n 1); \
if [ $$status -eq 124 ]; then line="$(2) FAIL cut off after $(CHECK_LIMIT_S) s"; \
elif [ -z "$$line" ]; then line="$(2) FAIL no verdict (exit $$status), see $(1)"; \
elif [ $$status -ne 0 ] && [[ $$line == "$(2) PASS"* ]]; then line="$(2) FAIL exit $$status $${line#$(2) * }"; fi; \
echo "$$line"
endef

# Scan outputs carry the chains' last flops once the chains are stitched.
scan_out_free = $(if $(shell grep -m 1 -E '^\s*SDFH\w+\s' $(1)),+scan_out_free)

# $(call xprop_pair,FOLDER,RTL,NETLIST[,BENCH]) runs the reset check on an
# RTL and on a netlist and sets rtl, net and verdict for the recipe.
define xprop_pair
mkdir -p $(1); \
printf '%s\n' $(2) $(wildcard tb/models/*.sv) $(or $(4),tb/lir_xcheck_tb.sv) > $(1)/rtl.f; \
printf '%s\n' $(NETLIST_MODELS) $(3) $(or $(4),tb/lir_xcheck_tb.sv) > $(1)/netlist.f; \
rtl=$$($(call check_run,$(1)/rtl.log,XCHECK,$(call simulate_rtl,$(1)/rtl.f,lir_xcheck_tb,+cycles=$(XCHECK_CYCLES)))); \
net=$$($(call check_run,$(1)/netlist.log,XCHECK,$(call simulate_netlist,$(1)/netlist.f,lir_xcheck_tb,+cycles=$(XCHECK_CYCLES) $(call scan_out_free,$(3))))); \
if [[ $$rtl == "XCHECK PASS"* && $$net == "XCHECK PASS"* ]]; then verdict=PASS; else verdict=FAIL; fi
endef

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
.PHONY: check-xprop check-xprop-fails
check-xprop: SHELL := /bin/bash
check-xprop: $(XCHECK_NETLIST) $(VT_MODELS) $(CHECK_RTL) tb/lir_xcheck_tb.sv
	@$(call xprop_pair,$(CHECKS_DIR)/xprop,$(CHECK_RTL),$(XCHECK_NETLIST)); \
	echo "check-xprop $$verdict  rtl: $${rtl#XCHECK * }  $(notdir $(XCHECK_NETLIST)): $${net#XCHECK * }"; \
	[ $$verdict = PASS ]

# The check must fail on the APB bridge's state register without its reset,
# in the RTL and in the netlist synthesized from it.
LOST_RESET     := $(CHECKS_DIR)/lost_reset
LOST_RESET_RTL := $(addprefix $(LOST_RESET)/rtl/,$(notdir $(CHECK_RTL)))

$(LOST_RESET)/rtl.stamp: $(CHECK_RTL) tests/cases/lost_reset.sed
	@rm -rf $(LOST_RESET)/rtl && mkdir -p $(LOST_RESET)/rtl
	@cp $(CHECK_RTL) $(LOST_RESET)/rtl/
	@sed -i -f tests/cases/lost_reset.sed $(LOST_RESET)/rtl/lir_apb_bridge.sv
	@if cmp -s rtl/lir_apb_bridge.sv $(LOST_RESET)/rtl/lir_apb_bridge.sv; then \
	  echo "lost_reset.sed no longer changes the bridge"; exit 1; fi
	@touch $@

$(LOST_RESET)/synth/lir_synth.v: $(LOST_RESET)/rtl.stamp
	@mkdir -p $(@D)
	$(call synthesize_copy,$(@D),$(LOST_RESET_RTL))

check-xprop-fails: SHELL := /bin/bash
check-xprop-fails: $(LOST_RESET)/synth/lir_synth.v $(VT_MODELS) tb/lir_xcheck_tb.sv
	@$(call xprop_pair,$(LOST_RESET),$(LOST_RESET_RTL),$<); \
	echo "  rtl: $$rtl"; \
	echo "  netlist: $$net"; \
	if [[ $$rtl == "XCHECK FAIL"* && $$net == "XCHECK FAIL"* ]]; then \
	  echo "check-xprop failed on the register without reset, as it must"; \
	else echo "check-xprop missed the register without reset"; exit 1; fi

# ------------------------------------------------------------------------------
# Four-state reset check in test mode
# ------------------------------------------------------------------------------
# The same bench with test_mode tied high and scan_en low, as in a capture
# cycle, so each reset pin drives its domain's reset net through the bypass.
# No synchronizer then holds the core after the release, so in_valid must be
# known from the rise of rst_n, and a pass that dropped a lookup counts as a
# fail.
XCHECK_TEST_BENCH := $(CHECKS_DIR)/xprop_test/lir_xcheck_tb.sv

$(XCHECK_TEST_BENCH): tb/lir_xcheck_tb.sv tests/cases/xcheck_test_mode.sed
	@mkdir -p $(@D)
	@sed -f tests/cases/xcheck_test_mode.sed $< > $@
	@grep -q "\.test_mode *(1'b1)" $@ && grep -q 'always @(posedge rst_n)' $@ \
	  && grep -q '^    repeat (4) @(posedge apb_clk);$$' $@ \
	  || { echo "xcheck_test_mode.sed no longer changes the bench"; rm -f $@; exit 1; }

# $(call xprop_served,VARIABLE) turns the pass line in VARIABLE into a fail
# where fewer results than lookups came out.
define xprop_served
if [[ $$$(1) == "XCHECK PASS"* ]]; then \
  lookups=$$(sed -E 's/.* lookups=([0-9]+).*/\1/' <<< "$$$(1)"); \
  results=$$(sed -E 's/.* results=([0-9]+).*/\1/' <<< "$$$(1)"); \
  [ "$$lookups" = "$$results" ] || $(1)="XCHECK FAIL $$results results for $$lookups lookups in test mode"; \
fi
endef

.PHONY: check-xprop-test check-xprop-test-fails
check-xprop-test: SHELL := /bin/bash
check-xprop-test: $(XCHECK_NETLIST) $(VT_MODELS) $(CHECK_RTL) $(XCHECK_TEST_BENCH)
	@$(call xprop_pair,$(CHECKS_DIR)/xprop_test,$(CHECK_RTL),$(XCHECK_NETLIST),$(XCHECK_TEST_BENCH)); \
	$(call xprop_served,rtl); \
	$(call xprop_served,net); \
	if [[ $$rtl == "XCHECK PASS"* && $$net == "XCHECK PASS"* ]]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "check-xprop-test $$verdict  rtl: $${rtl#XCHECK * }  $(notdir $(XCHECK_NETLIST)): $${net#XCHECK * }"; \
	[ $$verdict = PASS ]

# The check must fail on the bridge without its state reset, and on a bypass
# whose pin input is tied high. The second passes check-xprop, because only
# test mode selects that input.
LOST_BYPASS     := $(CHECKS_DIR)/lost_bypass
LOST_BYPASS_RTL := $(addprefix $(LOST_BYPASS)/rtl/,$(notdir $(CHECK_RTL)))

$(LOST_BYPASS)/rtl.stamp: $(CHECK_RTL) tests/cases/lost_bypass.sed
	@rm -rf $(LOST_BYPASS)/rtl && mkdir -p $(LOST_BYPASS)/rtl
	@cp $(CHECK_RTL) $(LOST_BYPASS)/rtl/
	@sed -i -f tests/cases/lost_bypass.sed $(LOST_BYPASS)/rtl/lir_reset_sync.sv
	@if cmp -s $(filter %/lir_reset_sync.sv,$(CHECK_RTL)) $(LOST_BYPASS)/rtl/lir_reset_sync.sv; then \
	  echo "lost_bypass.sed no longer changes the synchronizer"; exit 1; fi
	@touch $@

$(LOST_BYPASS)/synth/lir_synth.v: $(LOST_BYPASS)/rtl.stamp
	@mkdir -p $(@D)
	$(call synthesize_copy,$(@D),$(LOST_BYPASS_RTL))

check-xprop-test-fails: SHELL := /bin/bash
check-xprop-test-fails: $(LOST_RESET)/synth/lir_synth.v $(LOST_BYPASS)/synth/lir_synth.v $(VT_MODELS) $(XCHECK_TEST_BENCH)
	@missed=""; \
	$(call xprop_pair,$(LOST_RESET)/test_mode,$(LOST_RESET_RTL),$(LOST_RESET)/synth/lir_synth.v,$(XCHECK_TEST_BENCH)); \
	echo "  lost reset rtl: $$rtl"; \
	echo "  lost reset netlist: $$net"; \
	[[ $$rtl == "XCHECK FAIL"* && $$net == "XCHECK FAIL"* ]] || missed="$$missed lost_reset"; \
	$(call xprop_pair,$(LOST_BYPASS)/test_mode,$(LOST_BYPASS_RTL),$(LOST_BYPASS)/synth/lir_synth.v,$(XCHECK_TEST_BENCH)); \
	echo "  lost bypass rtl: $$rtl"; \
	echo "  lost bypass netlist: $$net"; \
	[[ $$rtl == "XCHECK FAIL"* && $$net == "XCHECK FAIL"* ]] || missed="$$missed lost_bypass"; \
	if [ -n "$$missed" ]; then echo "check-xprop-test missed:$$missed"; exit 1; fi; \
	echo "check-xprop-test failed on the lost reset and the lost bypass, as it must"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
$(CHECKS_DIR)/scan/lir_place.v: $(BUILD)/lir_place.def flow/export_scan_netlist.tcl
	@mkdir -p $(@D)
	@LIR_SCAN_DEF=$< LIR_EXPORT=$@ $(call run_layout,flow/export_scan_netlist.tcl) > $(@D)/export.log 2>&1 \
	  || { tail -n 20 $(@D)/export.log; exit 1; }

count_scan_flops = $$(grep -c -E '^\s*SDFH\w+\s' $(1))

# $(call scan_run,NETLIST,NAME) sets line for the recipe.
define scan_run
mkdir -p $(CHECKS_DIR)/scan; \
printf '%s\n' $(NETLIST_MODELS) $(1) tb/lir_scan_tb.sv > $(CHECKS_DIR)/scan/$(2).f; \
flops=$(call count_scan_flops,$(SCAN_NETLIST)); \
line=$$($(call check_run,$(CHECKS_DIR)/scan/$(2).log,SCAN,$(call simulate_netlist,$(CHECKS_DIR)/scan/$(2).f,lir_scan_tb,+scan_flops=$$flops)))
endef

.PHONY: check-scan check-scan-fails
check-scan: SHELL := /bin/bash
check-scan: $(SCAN_NETLIST) $(VT_MODELS) tb/lir_scan_tb.sv
	@$(call scan_run,$(SCAN_NETLIST),shift); \
	grep '^SCAN chain' $(CHECKS_DIR)/scan/shift.log; \
	echo "check-scan $${line#SCAN }  $(notdir $(SCAN_NETLIST))"; \
	[[ $$line == "SCAN PASS"* ]]

# The check must fail on the same netlist with chain 3 cut halfway.
check-scan-fails: SHELL := /bin/bash
check-scan-fails: $(SCAN_NETLIST) $(VT_MODELS) tb/lir_scan_tb.sv tests/cases/break_chain.tcl
	@tclsh tests/cases/break_chain.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/scan/broken.v $(BROKEN_CHAIN)
	@$(call scan_run,$(CHECKS_DIR)/scan/broken.v,broken); \
	echo "  $$line"; \
	if [[ $$line == "SCAN FAIL"* ]]; then echo "check-scan failed on the cut chain, as it must"; \
	else echo "check-scan passed a cut chain"; exit 1; fi
