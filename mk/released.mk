# ==============================================================================
# released.mk          Frozen RTL of release 1.7, the start of the late change
# ==============================================================================

# The late change and the reset flag's mend are taken as one ECO on the
# closed block of release 1.0, so that block is rebuilt from the RTL as it
# was released: the frozen RTL with the mend taken back.
RELEASED_SRC    := build/released/src
RELEASED_STAMPS := build/released/stamps
RELEASED_PATCH  := eco/reset_flag/rtl.patch

$(RELEASED_STAMPS)/src.sha256: $(sort $(wildcard rtl/*.sv)) $(RELEASED_PATCH) mk/released.mk FORCE
	$(content_stamp)

$(RELEASED_SRC)/src.done: $(RELEASED_STAMPS)/src.sha256
	@rm -rf $(RELEASED_SRC) && mkdir -p $(RELEASED_SRC)
	@cp -r rtl $(RELEASED_SRC)/
	@echo "patch: $(RELEASED_PATCH) taken back"
	@patch -d $(RELEASED_SRC) -p1 -R -s --no-backup-if-mismatch < $(RELEASED_PATCH)
	@touch $@

.PHONY: released-src
released-src: $(RELEASED_SRC)/src.done

# The derivatives' released copies, for the layouts that take the mend as
# an ECO, from the released sweep change's copy (make eco-sweep writes it)
.PHONY: released-wide-src
released-wide-src:
	$(MAKE) --no-print-directory released-sweep-src
	$(MAKE) --no-print-directory POWER_BUILD=build/released/compact_lp POWER_BASE=build/released/fast_eco/src \
	  build/released/compact_lp/src.done
	$(MAKE) --no-print-directory WIDE_BUILD=build/released/compact_wide WIDE_BASE=build/released/compact_lp/src \
	  build/released/compact_wide/src.done

# The closed block with the reset flag's mend as an ECO on its released
# layout, so that it keeps its pins: the block's own flow places the pins of
# a new layout of the mended RTL elsewhere.
LIR_MEND = ECO_BUILD=build/lir_mend ECO_CLOSED=build/released/lir ECO_START=build/released/lir/14_eco.odb ECO_SRC=.

.PHONY: lir-mend lir-mend-checks lir-mend-handoff
lir-mend:
	$(MAKE) --no-print-directory released-src
	$(MAKE) --no-print-directory GRADE=released final
	$(MAKE) --no-print-directory $(LIR_MEND) eco-layout

lir-mend-checks:
	$(MAKE) --no-print-directory $(LIR_MEND) eco-checks

lir-mend-handoff:
	$(MAKE) --no-print-directory $(LIR_MEND) handoff-eco
