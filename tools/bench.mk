# ==============================================================================
# bench.mk      Testbench runs in Poppy, in four states
# ==============================================================================

# The runs and their check come from mk/bench.mk. Paths are spelt out here
# because this file may be read before it.
.PHONY: bench-poppy
bench-poppy: SHELL := /bin/bash
bench-poppy:
	@mkdir -p build/bench/poppy
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > build/bench/poppy/files.f
	$(call bench_run_all,poppy sim -f build/bench/poppy/files.f --top lir_tb --seed 1 --threads 1 \
	  --build-threads $(BENCH_JOBS) --cache build/bench/poppy/cache,build/bench/poppy)
