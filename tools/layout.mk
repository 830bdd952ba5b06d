# Layout flow from the netlist to GDS (OpenROAD-flow-scripts on laypnr), and the floorplan check

FLOW_WORK    ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rpe/base
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_NETLIST ?= $(BUILD)/synth/rpe.v
FLOW_SDC     ?= constraints/rpe_func.sdc
LAYPNR       := $(shell command -v laypnr)
OPENROAD     := $(shell command -v openroad)

# The netlist and constraints are copied in as the flow's synthesis results,
# and -o keeps the flow from remaking them. laypnr runs every step; openroad
# only draws the pictures, since it cannot read laypnr's databases, and
# KLayout streams the GDS.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

ROUTE_HOOKS := flow/cts.tcl flow/cts_post.tcl flow/clock_trees.tcl flow/tree_trial.tcl flow/shift_mode.tcl \
  flow/stage_report.tcl flow/global_route_post.tcl flow/final_post.tcl flow/route_image.tcl
FLOW_INPUTS := flow/config.mk $(filter-out $(ROUTE_HOOKS) flow/eco.tcl,$(wildcard flow/*.tcl)) $(FLOW_NETLIST) $(FLOW_SDC)

.PHONY: floorplan place check-floorplan cts route final gds eco

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def

# Floorplan, macros, taps, power grid and scan flops
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_INPUTS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan

# Global placement with scan stitching, repair and detailed placement, then
# the DEF, the netlists, the report and the picture
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/2_floorplan.odb scripts/place_report.tcl scripts/layout_image.tcl
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  PLACE_REPORT=$(abspath $(FLOW_REPORTS))/rpe_place.rpt
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_place_image \
	  LAYOUT_IMAGE=$(abspath $(FLOW_REPORTS))/rpe_place.png
	cat $(FLOW_REPORTS)/rpe_place.rpt

$(FLOW_RESULTS)/3_place.v $(FLOW_RESULTS)/3_3_place_gp.v: $(FLOW_RESULTS)/3_place.def ;

check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(abspath $<) PENDING_FILE=$(abspath signoff/pending)

# Clock trees and timing repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.def $(ROUTE_HOOKS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) cts
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_cts.rpt

# Global routing with repair, detailed routing and filler cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) route
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_global_route.rpt

# Final database with extracted timing, its DEF for sign-off, and the picture.
# The flow writes 6_final.def ahead of extraction, which drops the router's
# patches, so sign-off reads a copy of it.
final: $(FLOW_RESULTS)/final.def

$(FLOW_RESULTS)/final.def: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) do-finish
	cp $(FLOW_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/route_image.tcl) RUN_LOG_NAME_STEM=6_route_image \
	  LAYOUT_IMAGE=$(abspath $(FLOW_REPORTS))/rpe_route.png
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_final.rpt

# GDS, streamed with the platform's layer map
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/final.def
	$(ORFS) do-gds

# ECO on the routed design, as the flow variant eco: the test_mode buffer chain,
# then the final database, its DEF for sign-off and the GDS as above
ECO_RESULTS := $(FLOW_WORK)/results/asap7/rpe/eco
ECO_REPORTS := $(FLOW_REPORTS)/asap7/rpe/eco

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/final.def: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/6_final.def $@
	cat $(ECO_REPORTS)/rpe_final.rpt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/final.def
	$(ORFS) FLOW_VARIANT=eco do-gds
