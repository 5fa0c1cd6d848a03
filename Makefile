# ==============================================================================
# Makefile             Build of the lir block
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

# A speed grade builds in a folder of its own (make GRADE=fast ...).
ifneq ($(GRADE),)
include mk/grades/$(GRADE).mk
endif

BUILD          ?= build/lir
SIGNOFF_CONFIG ?= signoff/lir.toml

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
-include tools/bench.mk

# Every result: the routed block, its views and its pictures
.PHONY: all
all: gds handoff picture
