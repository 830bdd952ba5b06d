# Chemainus-RPE build
#
# Tool invocations live in the includes under tools/; this file names the
# targets and their order.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SLOTS ?= 3

.PHONY: all bench model synth equiv floorplan place check-floorplan early ci signoff clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include model/model.mk

# CI: sources, bench, flow through global placement, equivalence, early sign-off
ci: bench place check-floorplan equiv early

clean:
	rm -rf $(BUILD)/*
