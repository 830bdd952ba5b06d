# Hand-off abstract routed at the scratch top, outside CI, in laypnr sessions through the flow's run target

# Read once, whether the Makefile includes this file or make is given it with -f.
ifndef TOP_ROUTE_MAKEFILE
TOP_ROUTE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
TOP_ROUTE_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(TOP_ROUTE_MAKEFILE)
TOP_ROUTE_DIR     := $(TOP_TRIAL_DIR)/route
TOP_ROUTE_LOGS    := $(TOP_TRIAL_LOGS)
TOP_ROUTE_TOP     := rpe_top_route
TOP_ROUTE_STANDIN := lane_adaptation
# The thread count stays fixed, so that runs can be compared.
TOP_ROUTE_THREADS := 4
TOP_ROUTE_LAYERS  := M2-M7

# laypnr on the route script, with the flow's environment. The session's own
# summary lines are shown with any error of the router, or the end of its log
# where it has none.
# $(1): log name, $(2): global or detailed, $(3): LEF, $(4): pin table,
# $(5): stand-in LEF, $(6): top netlist, $(7): geometry report, $(8): geometry work folder,
# $(9): signal layers, if not the top's
define top_route_run
	@mkdir -p $(FLOW_WORK) $(TOP_ROUTE_DIR) && $(ORFS) FLOW_VARIANT=top_trial CORNERS=slow run \
	  RUN_SCRIPT=$(abspath flow/top_trial_route.tcl) RUN_LOG_NAME_STEM=$(1) TRIAL_ROUTE_STEP=$(2) \
	  TRIAL_LEF=$(abspath $(3)) TRIAL_PINS=$(abspath $(4)) TRIAL_STANDIN_LEF=$(abspath $(5)) TRIAL_NETLIST=$(abspath $(6)) \
	  TRIAL_TOP=$(TOP_ROUTE_TOP) TRIAL_INSTANCE=u_rpe TRIAL_STANDIN=u_$(TOP_ROUTE_STANDIN) \
	  TRIAL_GEOMETRY=$(abspath $(7)) TRIAL_GEOMETRY_WORK=$(abspath $(8)) TRIAL_WORK=$(abspath $(TOP_ROUTE_DIR))/$(1) \
	  TRIAL_MARGIN=$(TOP_TRIAL_MARGIN) TRIAL_THREADS=$(TOP_ROUTE_THREADS) TRIAL_SIGNAL_LAYERS=$(or $(strip $(9)),$(TOP_ROUTE_LAYERS)) > /dev/null; \
	  status=$$?; log=$(TOP_ROUTE_LOGS)/$(1).log; \
	  grep '^top trial\|^TOP TRIAL\|^\[ERROR' $$log || tail -20 $$log; \
	  exit $$status
endef

.PHONY: top-trial-route top-trial-route-global top-trial-route-case check-bad-top-route

# Stand-in and top netlist
$(TOP_ROUTE_DIR)/$(TOP_ROUTE_STANDIN).lef: $(HANDOFF_DIR)/rpe_pins.csv $(HANDOFF_DIR)/rpe.lef scripts/top_route_standin.py
	@mkdir -p $(@D)
	python3 scripts/top_route_standin.py --macro $(TOP_ROUTE_STANDIN) $(HANDOFF_DIR)/rpe_pins.csv $(HANDOFF_DIR)/rpe.lef $@

$(TOP_ROUTE_DIR)/$(TOP_ROUTE_TOP).v: $(HANDOFF_DIR)/rpe_pins.csv $(HANDOFF_DIR)/rpe.lef scripts/top_route_netlist.py scripts/top_route_standin.py
	@mkdir -p $(@D)
	python3 scripts/top_route_netlist.py --macro $(TOP_ROUTE_STANDIN) --top $(TOP_ROUTE_TOP) $(HANDOFF_DIR)/rpe_pins.csv $(HANDOFF_DIR)/rpe.lef $@

# Global route alone, to judge congestion before the detailed route
top-trial-route-global: top-trial-geometry $(TOP_ROUTE_DIR)/$(TOP_ROUTE_STANDIN).lef $(TOP_ROUTE_DIR)/$(TOP_ROUTE_TOP).v
	$(call top_route_run,route_global,global,$(HANDOFF_DIR)/rpe.lef,$(HANDOFF_DIR)/rpe_pins.csv,\
	  $(TOP_ROUTE_DIR)/$(TOP_ROUTE_STANDIN).lef,$(TOP_ROUTE_DIR)/$(TOP_ROUTE_TOP).v,$(TOP_TRIAL_DIR)/geometry.txt,$(TOP_TRIAL_DIR)/geometry)

# Detailed route, then a picture of the notch's inner corner from its DEF,
# drawn in openroad and reduced by pngquant
TOP_ROUTE_IMAGE := $(TOP_ROUTE_DIR)/top_routed.png

top-trial-route: top-trial-geometry $(TOP_ROUTE_DIR)/$(TOP_ROUTE_STANDIN).lef $(TOP_ROUTE_DIR)/$(TOP_ROUTE_TOP).v
	rm -f $(TOP_ROUTE_IMAGE)
	$(call top_route_run,route,detailed,$(HANDOFF_DIR)/rpe.lef,$(HANDOFF_DIR)/rpe_pins.csv,\
	  $(TOP_ROUTE_DIR)/$(TOP_ROUTE_STANDIN).lef,$(TOP_ROUTE_DIR)/$(TOP_ROUTE_TOP).v,$(TOP_TRIAL_DIR)/geometry.txt,$(TOP_TRIAL_DIR)/geometry)
	QT_QPA_PLATFORM=offscreen $(ORFS) FLOW_VARIANT=top_trial CORNERS=slow run OPENROAD_EXE=$(OPENROAD) \
	  RUN_SCRIPT=$(abspath flow/top_trial_route_image.tcl) RUN_LOG_NAME_STEM=route_image \
	  TRIAL_LEF=$(abspath $(HANDOFF_DIR))/rpe.lef TRIAL_STANDIN_LEF=$(abspath $(TOP_ROUTE_DIR))/$(TOP_ROUTE_STANDIN).lef \
	  TRIAL_DEF=$(abspath $(TOP_ROUTE_DIR))/route/$(TOP_ROUTE_TOP).def TRIAL_GEOMETRY=$(abspath $(TOP_TRIAL_DIR))/geometry.txt \
	  TRIAL_GEOMETRY_WORK=$(abspath $(TOP_TRIAL_DIR))/geometry TRIAL_MARGIN=$(TOP_TRIAL_MARGIN) \
	  TRIAL_IMAGE_SPAN=10 TRIAL_IMAGE_WIDTH=1400 TRIAL_IMAGE=$(abspath $(TOP_ROUTE_DIR))/top_routed_full.png > /dev/null
	pngquant --force --output $(TOP_ROUTE_IMAGE) $(TOP_ROUTE_DIR)/top_routed_full.png
	ls -l $(TOP_ROUTE_IMAGE)

# Bad inputs
# A small abstract with its pins on the top's tracks, set back at the notch
# as the block's are, routes clean beside a stand-in written for it. Then the
# route must fail with a stand-in pin half a track off the block's pin in the
# notch, with a pin table that puts a die-edge pin half a track off, and with
# signals let onto the top's grid layers alone.
TOP_ROUTE_BAD  := tests/cases/top_route
TOP_ROUTE_CASE ?= good
TOP_ROUTE_CASE_STANDIN ?= $(TOP_ROUTE_DIR)/case_standin.lef
TOP_ROUTE_CASE_PINS    ?= $(TOP_ROUTE_BAD)/block_pins.csv
TOP_ROUTE_CASE_LAYERS  ?= $(TOP_ROUTE_LAYERS)

$(TOP_ROUTE_DIR)/case_standin.lef: $(TOP_ROUTE_BAD)/block_pins.csv $(TOP_ROUTE_BAD)/block.lef scripts/top_route_standin.py
	@mkdir -p $(@D)
	python3 scripts/top_route_standin.py --macro $(TOP_ROUTE_STANDIN) $(TOP_ROUTE_BAD)/block_pins.csv $(TOP_ROUTE_BAD)/block.lef $@

$(TOP_ROUTE_DIR)/case_top.v: $(TOP_ROUTE_BAD)/block_pins.csv $(TOP_ROUTE_BAD)/block.lef scripts/top_route_netlist.py scripts/top_route_standin.py
	@mkdir -p $(@D)
	python3 scripts/top_route_netlist.py --macro $(TOP_ROUTE_STANDIN) --top $(TOP_ROUTE_TOP) $(TOP_ROUTE_BAD)/block_pins.csv $(TOP_ROUTE_BAD)/block.lef $@

top-trial-route-case: $(TOP_ROUTE_DIR)/case_standin.lef $(TOP_ROUTE_DIR)/case_top.v
	$(call top_trial_geometry,case_route_geometry,$(TOP_ROUTE_BAD)/block.lef,$(TOP_ROUTE_BAD)/block_pins.csv,$(TOP_TRIAL_ORDER),\
	  $(TOP_ROUTE_DIR)/case_geometry.txt,)
	$(call top_route_run,case_route_$(TOP_ROUTE_CASE),detailed,$(TOP_ROUTE_BAD)/block.lef,$(TOP_ROUTE_CASE_PINS),\
	  $(TOP_ROUTE_CASE_STANDIN),$(TOP_ROUTE_DIR)/case_top.v,$(TOP_ROUTE_DIR)/case_geometry.txt,$(TOP_TRIAL_DIR)/case_route_geometry,\
	  $(TOP_ROUTE_CASE_LAYERS))

check-bad-top-route:
	$(TOP_ROUTE_MAKE) top-trial-route-case
	$(call expect_failure,top_route_off_track,$(TOP_ROUTE_MAKE) top-trial-route-case TOP_ROUTE_CASE=off_track \
	  TOP_ROUTE_CASE_STANDIN=$(TOP_ROUTE_BAD)/off_track.lef,No access point for u_lane_adaptation/clk_lnk)
	$(call expect_failure,top_route_edge_off_track,$(TOP_ROUTE_MAKE) top-trial-route-case TOP_ROUTE_CASE=edge_off_track \
	  TOP_ROUTE_CASE_PINS=$(TOP_ROUTE_BAD)/pins_off_track.csv,the router leaves [1-9][0-9]* violations)
	$(call expect_failure,top_route_grid_layers,$(TOP_ROUTE_MAKE) top-trial-route-case TOP_ROUTE_CASE=grid_layers \
	  TOP_ROUTE_CASE_LAYERS=M8-M9,nets reach the top's grid layers)

endif
