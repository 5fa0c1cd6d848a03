# ==============================================================================
# checks.mk            Simulator and synthesis lines of the netlist checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Four-state runs from unknown. Netlists run without the cells' specify
# blocks, so every cell is free of delay and timing checks.
# $(call simulate_rtl,FILE_LIST,TOP,PLUSARGS)
simulate_rtl = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 \
               --build-threads $(CHECK_JOBS) $(3)

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARGS)
simulate_netlist = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 \
                   --build-threads $(CHECK_JOBS) -nospecify $(3)

# ------------------------------------------------------------------------------
# Synthesis of a changed copy of the RTL
# ------------------------------------------------------------------------------
# The script runs as written but for its thread count.
# $(call synthesize_copy,OUTPUT_DIR,SOURCES)
define synthesize_copy
	@sed 's/^set_thread_count .*/set_thread_count $(CHECK_JOBS)/' $(SYNTH_SCRIPT) > $(1)/synth.tcl
	@gatesyn $(1)/synth.tcl $(1) lir constraints/lir_func.sdc $(2) > $(1)/synth.log 2>&1 \
	  || { tail -n 20 $(1)/synth.log; exit 1; }
endef
