# ==============================================================================
# bench.mk      Testbench runs, each with its own log
# ==============================================================================

BENCH_DIR     := build/bench
BENCH_PERIOD  := 0.909
BENCH_JOBS    := 4
BENCH_RTL     := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_TB      := $(wildcard tb/models/*.sv) tb/lir_tb.sv
BENCH_CASES   := $(wildcard tests/cases/*.txt)

# One line a run: log name, then plusargs. The core_reset run starts from
# macros full of ones, where every exact entry reads as valid, and checks
# that out_desc is 0 while out_valid is 0.
define BENCH_RUNS
workload   +test=workload
random_1   +test=random +seed=1
random_2   +test=random +seed=2
race       +test=race
priority   +test=priority
capacity   +test=capacity
core_reset +test=core_reset +sram_fill=ones +idle_zero
apb_reset  +test=apb_reset
apb        +test=apb
model      +test=model
endef
export BENCH_RUNS

# Runs every line of BENCH_RUNS with the command in $(1), logs to
# $(2)/NAME.log, and fails unless every log ends in BENCH PASS.
define bench_run_all
	@mkdir -p $(2)
	@failed=""; \
	while read -r name args; do \
	  [ -n "$$name" ] || continue; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-12s PASS  %6d ms\n' $$name $$ms; \
	  else \
	    printf '%-12s FAIL  %6d ms  (%s)\n' $$name $$ms "$$last"; \
	    failed="$$failed $$name"; \
	  fi; \
	done <<< "$$BENCH_RUNS"; \
	grep -h '^FIGURE' $(2)/*.log | sort | uniq; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/verilator/lir_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir $(BENCH_DIR)/verilator -o lir_tb \
	  $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

.PHONY: bench bench-cases
bench: SHELL := /bin/bash
bench: $(BENCH_BINARY) $(BENCH_CASES)
	$(call bench_run_all,$(BENCH_BINARY),$(BENCH_DIR))

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

bench-cases:
	python3 model/lir_model.py
	python3 model/gen_cases.py
