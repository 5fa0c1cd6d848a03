# ==============================================================================
# Makefile             Build of the lir block
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
-include tools/bench.mk
