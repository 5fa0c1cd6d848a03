# ==============================================================================
# tools.mk             Command lines of synthesis, layout and proof tools
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl

# $(call run_synthesis,OUTPUT_DIR,TOP,SDC,SOURCES)
run_synthesis = gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(call run_layout,SCRIPT)
run_layout = laypnr -exit $(1)

# Pictures come from the open tool, with its GUI offscreen so that no display
# is needed. Highlights and labels work only in the GUI.
run_picture = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(1)

export LIR_HOOK_TIMING := tools/hooks/timing.tcl

# Path reports of the routed design read timing without the sign-off aim. The
# hook is set on their command line alone, so the stages' stamps leave it out.
# $(call run_report,SCRIPT)
run_report = LIR_HOOK_REPORT=tools/hooks/report.tcl $(call run_layout,$(1))

# The ECO's hook is passed to its stages alone, as every closed stage counts
# the exported hooks among its inputs.
ECO_HOOK_FILES := tools/hooks/eco_netlist.tcl
ECO_HOOKS       = LIR_HOOK_ECO_NETLIST=tools/hooks/eco_netlist.tcl

# The router's own routability check at global route, for the congestion
# map. Its variable must not start with LIR_HOOK_, because every layout
# stage counts those among its inputs and would run again.
ROUTABILITY_HOOK := tools/hooks/routability.tcl

# The GDS is merged from the routed DEF by KLayout.
# $(call run_gds,SCRIPT,DEF,GDS)
run_gds = klayout -zz -r $(1) -rd def_file=$(2) -rd gds_file=$(3) \
          -rd tech_file=$(shell echo 'source flow/config.tcl; puts $$klayout_tech' | tclsh) \
          -rd lef_files="$(shell echo 'source flow/config.tcl; puts [concat $$tech_lef $$cell_lefs]' | tclsh)" \
          -rd cell_gds="$(shell echo 'source flow/config.tcl; puts $$cell_gds' | tclsh)"

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# $(call run_reference,OUTPUT,SOURCES)
run_reference = gatesyn ref --top lir $(foreach lib,$(FLOW_LIBS),--lib $(lib)) \
                --remove-port scan_out --threads 8 -o $(1) $(2)

# $(call write_job,JOB) for the reference in ref/ and the netlist in net/,
# run in the job's own folder. Scan is held off, so the proof is of
# functional mode; crossings between the two clocks are not judged.
define write_job
	@{ echo "input_paths:"; \
	  echo "  - ['ref/lir_ref.v', 'ref/lir_ref.v.boxes']"; \
	  echo "  - ['net/lir.v', 'ref/lir_ref.v.boxes']"; \
	  echo "verilog_design1_top: 'lir'"; \
	  echo "verilog_design2_top: 'lir'"; \
	  echo "liberty_files: [$$(echo $(FLOW_LIBS) | sed "s/[^ ]*/'&'/g; s/ /, /g")]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'apb_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['st']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)
endef

# $(call prepare_proof,FOLDER,SYNTHESIS_DIR) copies synthesis's inner stages,
# which guide the proof, and writes the job.
define prepare_proof
	@rm -rf $(1)/st && cp -r $(2)/stages $(1)/st
	$(call write_job,$(1)/job.yaml)
endef

# $(call run_proof,FOLDER)
run_proof = cd $(1) && eqcheck --config job.yaml
