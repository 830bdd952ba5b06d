# Chemainus-RPE build
#
# Tool invocations live in the includes under tools/; this file names the
# targets and their order.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SLOTS ?= 3

.PHONY: all bench model synth equiv floorplan place check-floorplan check-feed-points signoff-sources early ci signoff cross-ratio-page floorplan-images area-classes pin-order-doc check-pin-order check-bad-pin-order flow-settings check-flow-settings clean

all: place

include make/stamps.mk
include make/unit.mk
include tools/sim.mk
include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include make/spares.mk
include tools/mutants.mk
include tools/handoff.mk
include tools/top_trial.mk
include tools/top_route.mk
include tools/power.mk
include model/model.mk

PLACED_DEF ?= $(BUILD)/flow/results/asap7/rpe/base/3_place.def
SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# sign-off groups that need only the sources
signoff-sources:
	signoff run signoff/rpe.toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/sources

# Sign-off configuration of a grade, and its output folder under $(BUILD)/signoff
# $(1): grade, $(2): folder name at 1.0 GHz
grade_config = signoff/rpe$(call grade_suffix,$(1),_).toml
grade_out    = $(BUILD)/signoff/$(2)$(call grade_suffix,$(1),_)

# Constraints and taps on the placed design, at each grade
# The grades run side by side, each with its log beside its folder, and the
# target fails when any of them failed.
early: $(PLACED_DEF)
	@mkdir -p $(BUILD)/signoff
	@runs=""; \
	$(foreach grade,$(GRADES),\
	  echo "signoff run $(call grade_config,$(grade)) --early $(PLACED_DEF) --out $(call grade_out,$(grade),early)"; \
	  signoff run $(call grade_config,$(grade)) --early $(PLACED_DEF) --out $(call grade_out,$(grade),early) \
	    > $(call grade_out,$(grade),early).log 2>&1 & runs="$$runs $$!:$(grade)";) \
	failed=""; \
	for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	$(foreach grade,$(GRADES),cat $(call grade_out,$(grade),early).log;) \
	if [ -n "$$failed" ]; then echo "early sign-off failed at:$$failed"; exit 1; fi

# The IR-drop feed points in signoff/rpe.power.toml must sit on the placed
# design's M7 straps, so they are written again and compared.
check-feed-points: $(PLACED_DEF)
	@mkdir -p $(BUILD)/signoff
	python3 scripts/ir_sources.py $(PLACED_DEF) -o $(BUILD)/signoff/rpe.power.toml
	cmp $(BUILD)/signoff/rpe.power.toml signoff/rpe.power.toml \
	  || { echo "signoff/rpe.power.toml is not in step with the power grid: copy $(BUILD)/signoff/rpe.power.toml"; exit 1; }

# Pin order table of the integration notes
# The floorplan step lists every pin as it places it. The committed table must
# be the one that list gives, and the placed design must hold every pin where
# the list says.
PIN_ORDER_LIST ?= $(BUILD)/flow/reports/asap7/rpe/base/pin_order.csv

pin-order-doc: $(PLACED_DEF)
	python3 scripts/pin_order_doc.py $(PIN_ORDER_LIST) -o doc/pin_order.inc

check-pin-order: $(PLACED_DEF)
	python3 scripts/pin_order_doc.py $(PIN_ORDER_LIST) --doc doc/pin_order.inc --def $(PLACED_DEF)

check-bad-pin-order:
	$(call expect_failure,pin_order_moved,python3 scripts/pin_order_doc.py tests/cases/checks/pin_order_list.csv \
	  --def tests/cases/checks/pin_order_moved.def,tx_ack_nak is placed on M5 at)
	$(call expect_failure,pin_order_stale,python3 scripts/pin_order_doc.py tests/cases/checks/pin_order_list.csv \
	  --doc tests/cases/checks/pin_order_stale.inc,is not the table that)

# The flow settings that make's command line adds to the floorplan's stamp
flow-settings:
	@echo '$(FLOW_SETTINGS)'

# The variables that the grades' and checks' sub-makes put on their command
# line must leave the layout's stamps as they are, while a flow variable given
# there must reach them (its bad input).
STAMP_FREE_VARIABLES := GRADE=900ps GRADES=900ps RUN=r000 TOP_TRIAL_CASE=trial TOP_TRIAL_GRADES=900ps \
  IDLE_WINDOW_NS=100 CHECK_DEF=none.def BENCH_NETLIST=none.v SCAN_NETLIST=none.v \
  CHECKS_PREFIX=checks-trial IDLE_PREFIX=power-idle-trial SPARE_USED=none.txt HANDOFF_VARIANT=eco
check-flow-settings:
	@settings=$$($(MAKE) --no-print-directory -s flow-settings $(STAMP_FREE_VARIABLES)); \
	if [ "$$settings" != '$(FLOW_SETTINGS)' ]; then \
	  echo "FLOW SETTINGS FAIL: the project's own variables reach the layout's stamps: '$$settings'"; exit 1; fi
	@settings=$$($(MAKE) --no-print-directory -s flow-settings CORE_UTILIZATION=40); \
	case " $$settings " in *" CORE_UTILIZATION=40 "*) ;; \
	  *) echo "FLOW SETTINGS FAIL: a flow variable does not reach the layout's stamps: '$$settings'"; exit 1;; esac
	@echo "FLOW SETTINGS PASS: $(words $(STAMP_FREE_VARIABLES)) project variables leave the stamps alone, CORE_UTILIZATION reaches them"

# CI: sources and bench, the unit bench, the RTL shift run, the surviving
# mutants' proofs, flow through global placement, equivalence, early sign-off
# at each grade
# The proofs take one thread for eight minutes or more, so they run beside the
# flow's part with their own log, and CI fails when either failed.
CI_FLOW_TARGETS := place check-floorplan check-feed-points check-pin-order equiv early
ci: signoff-sources check-flow-settings unit check-bad-unit shift-rtl check-bad-shift-rtl
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory mutant-proofs > $(BUILD)/mutant-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory $(CI_FLOW_TARGETS); flow=$$?; \
	wait $$proofs; status=$$?; \
	echo "== mutant proofs (run beside the flow)"; cat $(BUILD)/mutant-proofs.log; \
	failed=""; [ $$flow -eq 0 ] || failed="$$failed flow"; [ $$status -eq 0 ] || failed="$$failed mutant-proofs"; \
	if [ -n "$$failed" ]; then echo "ci failed at:$$failed"; exit 1; fi; \
	echo "ci: all passed"

# Every level from the sources to the GDS, then the whole sign-off at each
# grade on the same database, the project's own checks on the final layout
# (those that read the functional constraints at each grade), the netlist's ack
# latency, the idle power at each grade, the hand-off views and the pictures
FINAL_DEF ?= $(BUILD)/flow/results/asap7/rpe/eco/final.def

# The clock checks read the sign-off's own parasitics, so their slacks and
# arrivals are the sign-off's. Both grades extract the same layout, and the
# checks of both read the 1.0 GHz grade's folder.
SIGNOFF_SPEF = $(abspath $(BUILD)/signoff/full/parasitics)
SIGNOFF_FLAGS ?=

# The grades' sign-offs run side by side, each with its log beside its
# folder, and the target fails when any of them failed.
signoff: eco unit check-bad-unit shift-rtl check-bad-shift-rtl equiv-rollin check-bad-equiv-rollin check-feed-points
	@mkdir -p $(BUILD)/signoff
	@runs=""; \
	$(foreach grade,$(GRADES),\
	  echo "signoff run $(call grade_config,$(grade)) --out $(call grade_out,$(grade),full) $(SIGNOFF_FLAGS)"; \
	  signoff run $(call grade_config,$(grade)) --out $(call grade_out,$(grade),full) $(SIGNOFF_FLAGS) \
	    > $(call grade_out,$(grade),full).log 2>&1 & runs="$$runs $$!:$(grade)";) \
	failed=""; \
	for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	$(foreach grade,$(GRADES),cat $(call grade_out,$(grade),full).log;) \
	if [ -n "$$failed" ]; then echo "sign-off failed at:$$failed"; exit 1; fi
	$(MAKE) checks CHECK_DEF=$(abspath $(FINAL_DEF)) SCAN_NETLIST=$(abspath $(dir $(FINAL_DEF))6_final.v) \
	  XCHECK_NETLIST=$(abspath $(dir $(FINAL_DEF))6_final.v) \
	  CHECK_SPEF_SLOW=$(SIGNOFF_SPEF)/SS.spef CHECK_SPEF_FAST=$(SIGNOFF_SPEF)/FF.spef
	$(MAKE) bench-netlist BENCH_NETLIST=$(abspath $(dir $(FINAL_DEF))6_final.v) BENCH_NETLIST_RUNS=+test=acklat \
	  BENCH_NETLIST_WORK=$(BUILD)/bench/final
	$(MAKE) power-idle
	$(MAKE) handoff
	$(MAKE) floorplan-images
	$(MAKE) area-classes

# The cross-ratio report of a run as a page under runs/ for each grade, from
# the checks' output: runs/r023-cross-ratio.rst at 1.0 GHz and
# runs/r023-cross-ratio-900ps.rst at 900 ps
cross-ratio-page:
	@test -n "$(RUN)" || { echo "cross-ratio-page: give the run's name, as RUN=r011"; exit 1; }
	$(foreach grade,$(GRADES),\
	  python3 scripts/cross_ratio_table.py $(BUILD)/$(CHECKS_PREFIX)$(call grade_suffix,$(grade),_)/cross_ratio.txt --run $(RUN) \
	    --grade $(grade) --commit $$(git rev-parse --short HEAD) -o runs/$(RUN)-cross-ratio$(call grade_suffix,$(grade),-).rst &&) true

# Floorplan pictures of the placed and the final design
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(foreach vt,L R SL,--lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

floorplan-images:
	@mkdir -p $(BUILD)/images
	python3 scripts/floorplan_image.py $(PLACED_DEF) $(IMAGE_LEFS) --title "placed" -o $(BUILD)/images/floorplan_place.png
	python3 scripts/floorplan_image.py $(FINAL_DEF) $(IMAGE_LEFS) --title "routed" -o $(BUILD)/images/floorplan_final.png

# Area by class of cell on the placed and the final design, with the share of
# the core
# the core area of the L, as flow/outline.tcl derives it
CORE_AREA_UM2 ?= 20232
area-classes:
	@mkdir -p $(BUILD)/area
	python3 scripts/area_classes.py $(PLACED_DEF) $(SYNTH_NETLIST) $(IMAGE_LEFS) --core-um2 $(CORE_AREA_UM2) \
	  -o $(BUILD)/area/place.csv
	python3 scripts/area_classes.py $(FINAL_DEF) $(SYNTH_NETLIST) $(IMAGE_LEFS) --core-um2 $(CORE_AREA_UM2) \
	  -o $(BUILD)/area/final.csv

clean:
	rm -rf $(BUILD)/*
