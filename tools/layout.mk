# Layout flow from the netlist to GDS (OpenROAD-flow-scripts on laypnr), and the floorplan check

FLOW_WORK    ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rpe/base
FLOW_REPORTS := $(FLOW_WORK)/reports
FLOW_NETLIST ?= $(BUILD)/synth/rpe.v
FLOW_SDC     ?= constraints/rpe_func_900ps.sdc
LAYPNR       := $(shell command -v laypnr)
OPENROAD     := $(shell command -v openroad)

# The netlist and constraints are copied in as the flow's synthesis results
# (the 900 ps grade's constraints with the 1.0 GHz file that they read),
# and -o keeps the flow from remaking them. laypnr runs every step; openroad
# only draws the pictures, since it cannot read laypnr's databases, and
# KLayout streams the GDS.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# The flow's own make redoes a step whenever an earlier result looks newer.
# Each stage passes the results of the stage before with -o, and the stamps
# alone decide what is redone.
flow_keep = $(foreach file,$(1),-o $(abspath $(FLOW_RESULTS))/$(file))

# Stage inputs
# A hook added to flow/config.mk, or a file that a hook sources, must be listed
# here as well, or a change to it will not redo its stage.
FLOORPLAN_INPUTS := flow/config.mk $(FLOW_NETLIST) $(FLOW_SDC) constraints/rpe_func.sdc flow/outline.tcl flow/floorplan.tcl \
  flow/floorplan_post.tcl flow/macro_ties.tcl \
  flow/pin_order.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS := flow/global_place_post.tcl flow/spares.tcl flow/scan_place.tcl flow/scan_stitch.tcl \
  scripts/place_report.tcl scripts/layout_image.tcl
CTS_INPUTS   := flow/cts.tcl flow/cts_post.tcl flow/clock_trees.tcl flow/tree_trial.tcl flow/shift_mode.tcl \
  flow/stage_report.tcl flow/via_resistance.tcl constraints/rpe_shift.sdc
ROUTE_INPUTS := flow/global_route_post.tcl
FINAL_INPUTS := flow/final_post.tcl flow/route_image.tcl
ECO_INPUTS   := flow/eco.tcl flow/route_image.tcl

# Other variables on make's command line reach the flow's make too and are
# hashed with the floorplan's inputs. The project's own variables are left out,
# since they set thread counts, folders, grades, runs or the inputs of later
# checks. The grades' sub-makes give GRADE on their command line, and with it
# hashed the idle power of release 1.3's first complete run redid the layout
# from the floorplan (run r026).
PROJECT_VARIABLES := THREADS SLOTS BUILD SYNTH_DIR SYNTH_THREADS FLOW_WORK FLOW_THREADS FLOW_NETLIST FLOW_SDC \
  EQUIV_% BENCH_% CHECK% SCAN_NETLIST XCHECK_NETLIST PLACED_% FINAL_DEF SIGNOFF_% MODEL_% HANDOFF_% \
  GRADE GRADES IDLE_% TOP_TRIAL_% TOP_ROUTE_% RUN MUTANT_% SPARE_% CORE_AREA_UM2
FLOW_SETTINGS = $(foreach name,$(sort $(filter-out $(PROJECT_VARIABLES),$(COMMAND_VARIABLES))),$(name)=$($(name)))

.PHONY: floorplan place check-floorplan cts route final gds eco

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.def

# Floorplan, macros, taps, power grid and scan flops
$(STAMPS)/floorplan: $(FLOW_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOW_SETTINGS))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp constraints/rpe_func.sdc $(FLOW_RESULTS)/rpe_func.sdc
	$(ORFS) floorplan

# Global placement with scan stitching, repair and detailed placement, then
# the DEF, the netlists, the report and the picture
$(STAMPS)/place: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(STAMPS)/floorplan $(PLACE_INPUTS))

$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) place $(call flow_keep,2_floorplan.odb 2_floorplan.sdc)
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

$(STAMPS)/cts: $(FLOW_RESULTS)/3_place.def FORCE
	$(call stamp,$(STAMPS)/place $(CTS_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) cts $(call flow_keep,3_place.odb 3_place.sdc)
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_cts.rpt

# Global routing with repair, detailed routing and filler cells
route: $(FLOW_RESULTS)/5_route.odb

$(STAMPS)/route: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(STAMPS)/cts $(ROUTE_INPUTS))

$(FLOW_RESULTS)/5_route.odb: $(STAMPS)/route
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) route $(call flow_keep,4_cts.odb 4_cts.sdc)
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_global_route.rpt

# Final database with extracted timing, its DEF for sign-off, and the picture.
# The flow writes 6_final.def ahead of extraction, which drops the router's
# patches, so sign-off reads a copy of it.
final: $(FLOW_RESULTS)/final.def

$(STAMPS)/final: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/route $(FINAL_INPUTS))

$(FLOW_RESULTS)/final.def: $(STAMPS)/final
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/final.def
	$(ORFS) do-finish
	cp $(FLOW_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/route_image.tcl) RUN_LOG_NAME_STEM=6_route_image \
	  LAYOUT_IMAGE=$(abspath $(FLOW_REPORTS))/rpe_route.png
	cat $(FLOW_REPORTS)/asap7/rpe/base/rpe_final.rpt

# GDS, streamed with the platform's layer map
gds: $(FLOW_RESULTS)/6_final.gds

$(STAMPS)/gds: $(FLOW_RESULTS)/final.def FORCE
	$(call stamp,$(STAMPS)/final)

$(FLOW_RESULTS)/6_final.gds: $(STAMPS)/gds
	$(ORFS) do-gds

# ECO on the routed design, as the flow variant eco: the test_mode buffer chain,
# then the final database, its DEF for sign-off and the GDS as above
ECO_RESULTS := $(FLOW_WORK)/results/asap7/rpe/eco
ECO_REPORTS := $(FLOW_REPORTS)/asap7/rpe/eco

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call stamp,$(STAMPS)/route $(ECO_INPUTS))

$(ECO_RESULTS)/final.def: $(STAMPS)/eco
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=eco run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/route_image.tcl) RUN_LOG_NAME_STEM=6_route_image \
	  LAYOUT_IMAGE=$(abspath $(FLOW_REPORTS))/rpe_route_eco.png
	cat $(ECO_REPORTS)/rpe_final.rpt

$(STAMPS)/eco-gds: $(ECO_RESULTS)/final.def FORCE
	$(call stamp,$(STAMPS)/eco)

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco-gds
	$(ORFS) FLOW_VARIANT=eco do-gds
