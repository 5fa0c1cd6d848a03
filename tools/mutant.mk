# ==============================================================================
# mutant.mk            Equivalence lines of the mutant proof
# ==============================================================================

MUTANT_PROOF_LIMIT_S := 1800
MUTANT_THREADS       ?= 8

# ------------------------------------------------------------------------------
# References
# ------------------------------------------------------------------------------
MUTANT_REF_OPTIONS_top := --remove-port scan_out

# $(call mutant_reference,OUTPUT,TOP,SOURCES,OPTIONS)
mutant_reference = gatesyn ref --top $(2) $(foreach lib,$(FLOW_LIBS),--lib $(lib)) $(4) \
                   --threads $(MUTANT_THREADS) -o $(1) $(3)

# eqcheck takes a candidate of library and gate cells alone, with no
# parameters and no x, so the candidate is the reference lowered by Yosys
# with its x bits tied to 0. Library cells stay as boxes.
MUTANT_BOX_LIBS = $(filter %_SEQ_RVT_SS_nldm_220123.lib %/fakeram_256x128.lib %/fakeram_256x64.lib \
                    %/fakeram7_2048x39.lib,$(FLOW_LIBS))

# $(call mutant_lower,REFERENCE,TOP,OUTPUT)
mutant_lower = yosys -q -p 'read_liberty -lib $(MUTANT_BOX_LIBS); read_verilog -icells $(1); \
               hierarchy -top $(2); proc; techmap; setundef -zero; opt_clean; \
               write_verilog -noattr -noexpr $(3)'

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------
# Both levels are compared at their own ports, from a reset held for a few
# clk cycles, with every register free at power-up. The unit's rst_n is the
# synchronized core reset, which the top's reset synchronizer drives.
MUTANT_CLAIM_module := "mode: reset" \
                       "reset: {rst_n: 0}" \
                       "reset_cycles: 2" \
                       "clock: ['clk']" \
                       "constants: {scan_en: 0}"
MUTANT_CLAIM_top    := "mode: reset" \
                       "reset: {rst_n: 0, apb_rst_n: 0}" \
                       "reset_cycles: 4" \
                       "clock: ['clk', 'apb_clk']" \
                       "control_rule: off" \
                       "constants: {scan_en: 0, test_mode: 0}"

# $(call mutant_job,JOB,TOP,CANDIDATE,CLAIM) compares the candidate in net/
# with the original RTL's reference in ref/.
define mutant_job
	@{ echo "input_paths:"; \
	  echo "  - ['ref/original.v', 'ref/original.v.boxes']"; \
	  echo "  - ['net/$(3).v', 'ref/original.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(echo $(FLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "fine_cells: both"; \
	  printf '%s\n' $(4); \
	  echo "budget_wall_s: $(MUTANT_PROOF_LIMIT_S)"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "report_json: '$(3).json'"; \
	  echo "log_file: '$(3).log'"; \
	  echo "trace_vcd: '$(3).vcd'"; \
	} > $(1)
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
# $(call mutant_prove,FOLDER,CANDIDATE) runs one job in the real folder,
# since eqcheck refuses a path through a link, and sets status, seconds and
# verdict. Exit 0 is equivalent, 1 a difference with its trace, and any other
# status is no answer.
define mutant_prove
start=$$(date +%s); \
( cd $$(realpath $(1)) && eqcheck --config $(2).yaml > $(2).out 2>&1 ); \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
verdict=$$(grep -o 'Verdict: .*' $(1)/$(2).out | tail -n 1 | cut -c 10- | cut -d ':' -f 1); \
why=$$(grep -o 'Found difference for PO: [^ ]*' $(1)/$(2).out | tail -n 1 | cut -d ' ' -f 5)
endef
