# ==============================================================================
# peak.mk              Peak windows judged on a trace of every macro's ce
# ==============================================================================

# The testbench runs workload_option with a monitor bound in that prints each
# macro's ce and gated clock at every edge, and the window of a peak
# configuration is judged on that trace. The bad input moves the window's
# start by half a frame (five periods). A window moved whole stays inside
# the nine-in-ten run and still passes, so only its start moves.

# $(call peak_times,CONFIG) gives from_ns and to_ns of CONFIG's [power] table.
peak_times = $(shell python3 -c 'import tomllib; p = tomllib.load(open("$(1)", "rb"))["power"]; print(p["from_ns"], p["to_ns"])')

# $(call peak_window,TARGET,SOURCE_TARGET,COPY,FOLDER,BIND,NAMES,PERIOD_PS,CONFIG)
# defines TARGET and TARGET-fails. SOURCE_TARGET writes the patched copy in
# COPY/src, whose bench is traced in FOLDER at PERIOD_PS with the monitor
# that BIND binds, and the window of CONFIG is judged with the macro names
# of NAMES.
define peak_window
$(4)/ce_trace.txt: $(3)/stamps/bench.sha256 tests/peak/lir_ce_trace.sv $(5)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp -r $(3)/src/rtl $(3)/src/tb $(3)/src/tests $$(@D)/
	@cp tests/peak/lir_ce_trace.sv $(5) $$(@D)/tb/
	cd $$(@D) && verilator --binary --timing -j $$(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lir_tb -Mdir obj -o lir_tb \
	  $$$$(ls rtl/*_pkg.sv) $$$$(ls rtl/*.sv | grep -v '_pkg\.sv$$$$') tb/models/*.sv tb/lir_tb.sv \
	  tb/lir_ce_trace.sv tb/$(notdir $(5)) > build.log 2>&1 || { tail -n 30 build.log; exit 1; }
	cd $$(@D) && ./obj/lir_tb +test=workload_option +cases=tests/cases +period_ns=$$$$(python3 -c 'print($(7) / 1000)') \
	  +ce_trace=ce_trace.txt > run.log 2>&1 || { tail -n 5 run.log; exit 1; }

.PHONY: $(1) $(1)-fails
$(1): $(2)
	@$$(MAKE) --no-print-directory $(4)/ce_trace.txt
	python3 tests/peak/ce_window.py --period-ps $(7) $(4)/ce_trace.txt $(6) $$(call peak_times,$(8))

$(1)-fails: $(2)
	@$$(MAKE) --no-print-directory $(4)/ce_trace.txt
	@set -- $$(call peak_times,$(8)); \
	[ $$$$# -eq 2 ] || { echo "no from_ns and to_ns in the [power] table of $(8)"; exit 1; }; \
	if python3 tests/peak/ce_window.py --period-ps $(7) $(4)/ce_trace.txt $(6) \
	    $$$$(python3 -c "print($$$$1 + 5 * $(7) / 1000)") $$$$2 > $(4)/moved.log; then \
	  echo "the window check passed a window moved by half a frame"; exit 1; \
	elif tail -n 1 $(4)/moved.log | grep -q '^FAIL  peak window:'; then \
	  tail -n 1 $(4)/moved.log | cut -c1-160; \
	  echo "the window check failed on a window moved by half a frame, as it must"; \
	else tail -n 5 $(4)/moved.log; echo "the window check did not judge the moved window"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Derivatives with gated macro clocks
# ------------------------------------------------------------------------------
# This file is read ahead of power.mk and wide.mk, so the folders are
# written out.
$(eval $(call peak_window,lp-peak-window,power-src,build/compact_lp,build/compact_lp/tests/peak_window,tests/peak/bind_lp.sv,tests/peak/names_lp.txt,909,signoff/lir_compact_lp_peak.toml))

$(eval $(call peak_window,wide-peak-window,wide-src,build/compact_wide,build/compact_wide/tests/peak_window,tests/peak/bind_wide.sv,tests/peak/names_wide.txt,909,signoff/lir_compact_wide_peak.toml))

$(eval $(call peak_window,wide-fast-peak-window,wide-src,build/compact_wide,build/compact_wide_fast/tests/peak_window,tests/peak/bind_wide.sv,tests/peak/names_wide.txt,769,signoff/lir_compact_wide_fast_peak.toml))
