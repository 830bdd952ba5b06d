# Chemainus-RPE build
#
# Tool invocations live in the includes under tools/; this file names the
# targets and their order.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SLOTS ?= 3

.PHONY: all bench model synth equiv floorplan place check-floorplan signoff-sources early ci signoff clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include model/model.mk

PLACED_DEF ?= $(BUILD)/flow/results/asap7/rpe/base/3_place.def
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# sign-off groups that need only the sources
signoff-sources:
	signoff run signoff/rpe.toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/sources

# constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/rpe.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# CI: sources and bench, flow through global placement, equivalence, early sign-off
ci: signoff-sources place check-floorplan equiv early

clean:
	rm -rf $(BUILD)/*
