# Chemainus-RPE build
#
# Tool invocations live in the includes under tools/; this file names the
# targets and their order.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
SLOTS ?= 3

.PHONY: all bench model synth equiv floorplan place check-floorplan check-feed-points signoff-sources signoff-sources-eco2 early ci signoff cross-ratio-page floorplan-images pin-order-doc check-pin-order check-bad-pin-order flow-settings check-flow-settings clean

all: place

include make/stamps.mk
include make/unit.mk
include make/eco2.mk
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

# sign-off groups that need only the sources, for the release and for ECO 2's
# patched copy
ECO2_SOURCE_CHECKS ?= lock,design,bench,coverage

signoff-sources:
	signoff run signoff/rpe.toml --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/sources

signoff-sources-eco2: eco2-src
	signoff run signoff/rpe_eco2.toml --only $(ECO2_SOURCE_CHECKS) --out $(BUILD)/signoff/eco2-sources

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
  CHECKS_PREFIX=checks-eco2 IDLE_PREFIX=power-idle-eco2 SPARE_USED=none.txt ECO2_NETLIST=none.v HANDOFF_VARIANT=eco
check-flow-settings:
	@settings=$$($(MAKE) --no-print-directory -s flow-settings $(STAMP_FREE_VARIABLES)); \
	if [ "$$settings" != '$(FLOW_SETTINGS)' ]; then \
	  echo "FLOW SETTINGS FAIL: the project's own variables reach the layout's stamps: '$$settings'"; exit 1; fi
	@settings=$$($(MAKE) --no-print-directory -s flow-settings CORE_UTILIZATION=40); \
	case " $$settings " in *" CORE_UTILIZATION=40 "*) ;; \
	  *) echo "FLOW SETTINGS FAIL: a flow variable does not reach the layout's stamps: '$$settings'"; exit 1;; esac
	@echo "FLOW SETTINGS PASS: $(words $(STAMP_FREE_VARIABLES)) project variables leave the stamps alone, CORE_UTILIZATION reaches them"

# CI: sources and bench of the release and of ECO 2's patched copy, both unit
# benches, the surviving mutants' proofs, flow through global placement,
# equivalence, early sign-off at each grade
# The proofs take one thread for eight minutes or more and the ECO's bench a
# few, so they run beside the flow's part, each with its own log, and CI fails
# when any of them failed.
CI_FLOW_TARGETS := place check-floorplan check-feed-points check-pin-order equiv early
ci: signoff-sources check-flow-settings unit check-bad-unit eco2-unit check-bad-eco2-unit
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory mutant-proofs > $(BUILD)/mutant-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory signoff-sources-eco2 > $(BUILD)/signoff-sources-eco2.log 2>&1 & eco2=$$!; \
	$(MAKE) --no-print-directory $(CI_FLOW_TARGETS); flow=$$?; \
	wait $$proofs; status=$$?; \
	wait $$eco2; eco2_status=$$?; \
	echo "== mutant proofs (run beside the flow)"; cat $(BUILD)/mutant-proofs.log; \
	echo "== ECO 2 sources (run beside the flow)"; cat $(BUILD)/signoff-sources-eco2.log; \
	failed=""; [ $$flow -eq 0 ] || failed="$$failed flow"; [ $$status -eq 0 ] || failed="$$failed mutant-proofs"; \
	[ $$eco2_status -eq 0 ] || failed="$$failed signoff-sources-eco2"; \
	if [ -n "$$failed" ]; then echo "ci failed at:$$failed"; exit 1; fi; \
	echo "ci: all passed"

# Every level from the sources to the GDS and ECO 2 on the routed database,
# then the whole sign-off of release 1.3 and of ECO 2 at each grade, the
# project's own checks on the ECO's layout (those that read the functional
# constraints at each grade), the idle power at each grade and the hand-off
# views of the ECO's database
FINAL_DEF ?= $(BUILD)/flow/results/asap7/rpe/eco/final.def
ECO2_DEF  ?= $(BUILD)/flow/results/asap7/rpe/eco2/final.def
eco2_config = signoff/rpe_eco2$(call grade_suffix,$(1),_).toml

# The clock checks read the sign-off's own parasitics, so their slacks and
# arrivals are the sign-off's. Both grades extract the same layout, and the
# checks of both read the 1.0 GHz grade's folder.
SIGNOFF_SPEF = $(abspath $(BUILD)/signoff/full/parasitics)
ECO2_SPEF    = $(abspath $(BUILD)/signoff/eco2/parasitics)
SIGNOFF_FLAGS ?=

# Configuration and output folder of every sign-off that make signoff runs
SIGNOFF_RUNS = $(foreach grade,$(GRADES),$(call grade_config,$(grade)):$(call grade_out,$(grade),full) \
  $(call eco2_config,$(grade)):$(call grade_out,$(grade),eco2))

# The sign-offs run side by side, each with its log beside its folder, and
# the target fails when any of them failed.
signoff: eco eco2 eco2-synth eco2-unit check-bad-eco2-unit equiv-eco2 check-bad-equiv-eco2 unit check-feed-points
	@mkdir -p $(BUILD)/signoff
	@runs=""; \
	$(foreach run,$(SIGNOFF_RUNS),\
	  echo "signoff run $(word 1,$(subst :, ,$(run))) --out $(word 2,$(subst :, ,$(run))) $(SIGNOFF_FLAGS)"; \
	  signoff run $(word 1,$(subst :, ,$(run))) --out $(word 2,$(subst :, ,$(run))) $(SIGNOFF_FLAGS) \
	    > $(word 2,$(subst :, ,$(run))).log 2>&1 & runs="$$runs $$!:$(notdir $(word 1,$(subst :, ,$(run))))";) \
	failed=""; \
	for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	$(foreach run,$(SIGNOFF_RUNS),cat $(word 2,$(subst :, ,$(run))).log;) \
	if [ -n "$$failed" ]; then echo "sign-off failed at:$$failed"; exit 1; fi
	$(MAKE) checks CHECKS_PREFIX=checks-eco2 CHECKS_DESIGN=eco/rpe_eco2.json SPARE_USED=eco/eco2_spares.txt \
	  CHECK_DEF=$(abspath $(ECO2_DEF)) SCAN_NETLIST=$(abspath $(dir $(ECO2_DEF))6_final.v) \
	  XCHECK_NETLIST=$(abspath $(dir $(ECO2_DEF))6_final.v) \
	  CHECK_SPEF_SLOW=$(ECO2_SPEF)/SS.spef CHECK_SPEF_FAST=$(ECO2_SPEF)/FF.spef
	$(MAKE) bench-netlist BENCH_DESIGN=eco/rpe_eco2.json BENCH_NETLIST=$(abspath $(dir $(ECO2_DEF))6_final.v) \
	  BENCH_NETLIST_RUNS=+test=acklat BENCH_NETLIST_WORK=$(BUILD)/bench/eco2
	$(MAKE) power-idle IDLE_PREFIX=power-idle-eco2 IDLE_NETLIST=$(abspath $(dir $(ECO2_DEF))6_final.v) \
	  IDLE_SPEF=$(ECO2_SPEF)/TT.spef
	$(MAKE) handoff
	$(MAKE) floorplan-images

# The cross-ratio report of a run as a page under runs/ for each grade, from
# the checks' output: runs/r023-cross-ratio.rst at 1.0 GHz and
# runs/r023-cross-ratio-900ps.rst at 900 ps
cross-ratio-page:
	@test -n "$(RUN)" || { echo "cross-ratio-page: give the run's name, as RUN=r011"; exit 1; }
	$(foreach grade,$(GRADES),\
	  python3 scripts/cross_ratio_table.py $(BUILD)/$(CHECKS_PREFIX)$(call grade_suffix,$(grade),_)/cross_ratio.txt --run $(RUN) \
	    --grade $(grade) --commit $$(git rev-parse --short HEAD) -o runs/$(RUN)-cross-ratio$(call grade_suffix,$(grade),-).rst &&) true

# Floorplan pictures of the placed and the final design, and the region that
# ECO 2 changed with the spares it used
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS = $(foreach vt,L R SL,--lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

floorplan-images:
	@mkdir -p $(BUILD)/images
	python3 scripts/floorplan_image.py $(PLACED_DEF) $(IMAGE_LEFS) --title "placed" -o $(BUILD)/images/floorplan_place.png
	python3 scripts/floorplan_image.py $(FINAL_DEF) $(IMAGE_LEFS) --title "routed" -o $(BUILD)/images/floorplan_final.png
	python3 scripts/floorplan_image.py $(ECO2_DEF) $(IMAGE_LEFS) --title "ECO 2" -o $(BUILD)/images/floorplan_eco2.png
	python3 scripts/eco_region_image.py $(FINAL_DEF) $(ECO2_DEF) $(IMAGE_LEFS) --margin 3 \
	  --log $(BUILD)/flow/logs/asap7/rpe/eco2/6_0_eco2.log --before-title "release 1.3" --after-title "release 1.3.1 (ECO 2)" \
	  -o $(BUILD)/images/eco2_region.png

clean:
	rm -rf $(BUILD)/*
