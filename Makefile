# ==============================================================================
# Makefile             Build of the lir block
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
-include tools/bench.mk

# Every result: the routed block, its views and its pictures
.PHONY: all
all: gds handoff picture
