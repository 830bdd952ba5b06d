# Hand-off views tried at a scratch top, outside CI, in laypnr sessions through the flow's run target

TOP_TRIAL_DIR     := $(BUILD)/top-trial
TOP_TRIAL_LOGS    := $(FLOW_WORK)/logs/asap7/rpe/top_trial
TOP_TRIAL_CORNERS := $(HANDOFF_CORNERS)
# The timing part runs once a grade, into a folder of its own, and the other
# parts once for all grades (TOP_TRIAL_GRADES=900ps runs one grade).
TOP_TRIAL_GRADES  ?= $(HANDOFF_GRADES)
TOP_TRIAL_TOP     := rpe_top_trial
# Every layer's track pitch divides 8.64 um, so a margin of two such steps
# keeps the block's pins on the top's tracks.
TOP_TRIAL_MARGIN  ?= 17.28
TOP_TRIAL_KEEPOUTS ?=
TOP_TRIAL_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TOP_TRIAL_STA     := $(shell command -v sta)

# laypnr on a trial script, with the flow's environment. The session's own
# summary lines are shown, or the end of its log where it has none.
# $(1): log name, $(2): corner, $(3): script, $(4): settings
define top_trial_run
	@mkdir -p $(FLOW_WORK) && $(ORFS) FLOW_VARIANT=top_trial CORNERS=$(2) run RUN_SCRIPT=$(abspath $(3)) RUN_LOG_NAME_STEM=$(1) $(4) > /dev/null; \
	  status=$$?; log=$(TOP_TRIAL_LOGS)/$(1).log; \
	  grep '^top trial\|^TOP TRIAL\|^port slacks' $$log || grep -v '^read \|STA-1140\|STA-1122\|ODB-0227' $$log | tail -20; \
	  exit $$status
endef

.PHONY: top-trial top-trial-geometry top-trial-access top-trial-timing check-bad-top-trial

# Every part runs, and the target fails if any failed.
top-trial:
	@failed=""; \
	$(TOP_TRIAL_MAKE) top-trial-geometry || failed="$$failed geometry"; \
	$(TOP_TRIAL_MAKE) top-trial-access || failed="$$failed access"; \
	$(foreach grade,$(TOP_TRIAL_GRADES),$(TOP_TRIAL_MAKE) top-trial-timing-$(grade) || failed="$$failed timing_$(grade)"; ) \
	$(TOP_TRIAL_MAKE) top-trial-route || failed="$$failed route"; \
	if [ -n "$$failed" ]; then echo "top trial failed:$$failed"; exit 1; fi; \
	echo "top trial: all passed"

# Abstract at the top
# TOP_TRIAL_KEEPOUTS may name a script of the top's other obstructions.
# $(1): log name, $(2): LEF, $(3): pin table, $(4): pin order script, $(5): report, $(6): keep-outs
define top_trial_geometry
	@mkdir -p $(TOP_TRIAL_DIR)
	$(call top_trial_run,$(1),slow,flow/top_trial.tcl,TRIAL_LEF=$(abspath $(2)) TRIAL_PINS=$(abspath $(3)) \
	  TRIAL_PIN_ORDER=$(abspath $(4)) TRIAL_MARGIN=$(TOP_TRIAL_MARGIN) TRIAL_WORK=$(abspath $(TOP_TRIAL_DIR))/$(1) \
	  TRIAL_REPORT=$(abspath $(5)) TRIAL_KEEPOUTS=$(if $(6),$(abspath $(6))))
endef

top-trial-geometry: $(HANDOFF_DIR)/rpe.lef $(HANDOFF_DIR)/rpe_pins.csv
	@rm -f $(TOP_TRIAL_DIR)/geometry.txt
	$(call top_trial_geometry,geometry,$(HANDOFF_DIR)/rpe.lef,$(HANDOFF_DIR)/rpe_pins.csv,flow/pin_order.tcl,$(TOP_TRIAL_DIR)/geometry.txt,$(TOP_TRIAL_KEEPOUTS))

# Router's access at the top
# It reads the geometry part's report and technology copy, so that part runs first.
# $(1): log name, $(2): LEF, $(3): top netlist, $(4): geometry report, $(5): geometry work folder
define top_trial_access
	$(call top_trial_run,$(1),slow,flow/top_trial_access.tcl,TRIAL_LEF=$(abspath $(2)) TRIAL_NETLIST=$(abspath $(3)) \
	  TRIAL_TOP=$(TOP_TRIAL_TOP) TRIAL_INSTANCE=u_rpe TRIAL_GEOMETRY=$(abspath $(4)) TRIAL_WORK=$(abspath $(5)) \
	  TRIAL_MARGIN=$(TOP_TRIAL_MARGIN))
endef

top-trial-access: $(HANDOFF_DIR)/rpe.lef $(TOP_TRIAL_DIR)/$(TOP_TRIAL_TOP).v
	test -s $(TOP_TRIAL_DIR)/geometry.txt
	$(call top_trial_access,access,$(HANDOFF_DIR)/rpe.lef,$(TOP_TRIAL_DIR)/$(TOP_TRIAL_TOP).v,$(TOP_TRIAL_DIR)/geometry.txt,$(TOP_TRIAL_DIR)/geometry)

# Scratch top netlist
$(TOP_TRIAL_DIR)/$(TOP_TRIAL_TOP).v: $(HANDOFF_DIR)/rpe.v scripts/top_trial_netlist.py
	@mkdir -p $(@D)
	python3 scripts/top_trial_netlist.py --top $(TOP_TRIAL_TOP) $< $@

# Timing models at the top
# Three sessions a mode and corner: the model at the top with the hand-off's
# constraints for the top, the flat block with the block's resolved SDC, and
# the flat block with the constraints for the top. A grade's functional
# tables go to its own folder, and the shift tables, which every grade
# shares, to the trial's folder.
# $(1): mode, $(2): corner, $(3): folder
define top_trial_case
$(3)/top_$(1)_$(2).sdc: $(HANDOFF_DIR)/rpe_$(1)_$(2)_top.sdc scripts/top_trial_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/top_trial_sdc.py $$< $$@

$(3)/model_$(1)_$(2).csv: $(HANDOFF_DIR)/rpe_$(1)_$(2).lib $(3)/top_$(1)_$(2).sdc \
  $(TOP_TRIAL_DIR)/$(TOP_TRIAL_TOP).v flow/top_trial_timing.tcl
	rm -f $$@
	$$(call top_trial_run,model_$(1)_$(2),$(2),flow/top_trial_timing.tcl,TRIAL_VIEW=model \
	  TRIAL_LIBERTY=$(abspath $(HANDOFF_DIR))/rpe_$(1)_$(2).lib TRIAL_NETLIST=$(abspath $(TOP_TRIAL_DIR))/$(TOP_TRIAL_TOP).v \
	  TRIAL_TOP=$(TOP_TRIAL_TOP) TRIAL_SDC=$(abspath $(3))/top_$(1)_$(2).sdc TRIAL_REPORT=$$(abspath $$@))

$(3)/model_sta_$(1)_$(2).csv: $(HANDOFF_DIR)/rpe_$(1)_$(2).lib $(3)/top_$(1)_$(2).sdc \
  $(TOP_TRIAL_DIR)/$(TOP_TRIAL_TOP).v flow/top_trial_timing.tcl
	rm -f $$@
	$$(call top_trial_run,model_sta_$(1)_$(2),$(2),flow/top_trial_timing.tcl,OPENROAD_EXE=$(TOP_TRIAL_STA) TRIAL_VIEW=model \
	  TRIAL_LIBERTY=$(abspath $(HANDOFF_DIR))/rpe_$(1)_$(2).lib TRIAL_NETLIST=$(abspath $(TOP_TRIAL_DIR))/$(TOP_TRIAL_TOP).v \
	  TRIAL_TOP=$(TOP_TRIAL_TOP) TRIAL_SDC=$(abspath $(3))/top_$(1)_$(2).sdc TRIAL_REPORT=$$(abspath $$@))

$(3)/flat_$(1)_$(2).csv: $(HANDOFF_DIR)/rpe.v $(HANDOFF_DIR)/rpe.spef $(HANDOFF_DIR)/rpe_$(1).sdc flow/top_trial_timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call top_trial_run,flat_$(1)_$(2),$(2),flow/top_trial_timing.tcl,TRIAL_VIEW=flat \
	  TRIAL_NETLIST=$(abspath $(HANDOFF_DIR))/rpe.v TRIAL_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef \
	  TRIAL_SDC=$(abspath $(HANDOFF_DIR))/rpe_$(1).sdc TRIAL_REPORT=$$(abspath $$@))

$(3)/flat_top_$(1)_$(2).csv: $(HANDOFF_DIR)/rpe.v $(HANDOFF_DIR)/rpe.spef \
  $(HANDOFF_DIR)/rpe_$(1)_$(2)_top.sdc flow/top_trial_timing.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(call top_trial_run,flat_top_$(1)_$(2),$(2),flow/top_trial_timing.tcl,TRIAL_VIEW=flat \
	  TRIAL_NETLIST=$(abspath $(HANDOFF_DIR))/rpe.v TRIAL_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef \
	  TRIAL_SDC=$(abspath $(HANDOFF_DIR))/rpe_$(1)_$(2)_top.sdc TRIAL_REPORT=$$(abspath $$@))
endef

# A grade's modes, each as mode:folder
top_trial_modes = $(call grade_mode,$(1)):$(TOP_TRIAL_DIR)/$(1) shift:$(TOP_TRIAL_DIR)

$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(TOP_TRIAL_CORNERS),\
  $(eval $(call top_trial_case,$(call grade_mode,$(grade)),$(corner),$(TOP_TRIAL_DIR)/$(grade)))))
$(foreach corner,$(TOP_TRIAL_CORNERS),$(eval $(call top_trial_case,shift,$(corner),$(TOP_TRIAL_DIR))))

# The cases of a grade, each as mode:corner:folder
top_trial_cases = $(foreach entry,$(call top_trial_modes,$(1)),$(foreach corner,$(TOP_TRIAL_CORNERS),\
  $(firstword $(subst :, ,$(entry))):$(corner):$(lastword $(subst :, ,$(entry)))))
case_mode   = $(word 1,$(subst :, ,$(1)))
case_corner = $(word 2,$(subst :, ,$(1)))
case_folder = $(word 3,$(subst :, ,$(1)))
case_table  = $(call case_folder,$(2))/$(1)_$(call case_mode,$(2))_$(call case_corner,$(2)).csv

# The comparison always runs, so a failed one is never taken as up to date.
# The models are read by laypnr's timer and by OpenSTA, either of which a top
# may use, and both readings are held to the same flat tables.
# $(1): grade, $(2): model table prefix, $(3): report, $(4): timer's name
define top_trial_compare
	python3 scripts/top_trial_compare.py --output $(3) --timer "$(4), $(1) grade" \
	  $(foreach case,$(call top_trial_cases,$(1)),--case $(call case_mode,$(case))_$(call case_corner,$(case)) \
	    $(HANDOFF_DIR)/rpe_$(call case_mode,$(case)).sdc $(call case_table,$(2),$(case)) \
	    $(call case_table,flat,$(case)) $(call case_table,flat_top,$(case)))
endef

# $(1): grade
define top_trial_timing
.PHONY: top-trial-timing-$(1)
top-trial-timing-$(1): $(foreach case,$(call top_trial_cases,$(1)),$(foreach view,model model_sta flat flat_top,$(call case_table,$(view),$(case))))
	@status=0; \
	$(call top_trial_compare,$(1),model,$(TOP_TRIAL_DIR)/$(1)/timing.rst,laypnr) || status=1; \
	$(call top_trial_compare,$(1),model_sta,$(TOP_TRIAL_DIR)/$(1)/timing_sta.rst,OpenSTA) || status=1; \
	exit $$$$status
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call top_trial_timing,$(grade))))

# Every part of the timing comparison runs, and the target fails if any failed.
top-trial-timing:
	@failed=""; \
	$(foreach grade,$(TOP_TRIAL_GRADES),$(TOP_TRIAL_MAKE) top-trial-timing-$(grade) || failed="$$failed $(grade)"; ) \
	if [ -n "$$failed" ]; then echo "top trial timing failed:$$failed"; exit 1; fi

# Bad inputs
# The small abstract of tests/cases/top_trial passes first, then each bad copy
# must fail for its own reason: a pin moved into the notch, a supply pin on M6,
# a pin under the block's own obstruction, a pin back from its edge with an
# obstruction in the gap, a north pin moved to the notch's west side, and the
# good abstract with a keep-out of the top in front of its north pins. The
# router must find no access to a pin whose opening leaves one track on each
# side, which the geometric rule passes. The timing comparison must fail on
# a model that is 20 ps off, on a model whose hold slack is 0.1 ps larger
# than the flat block's, and on an SDC that it cannot carry to the top.
TOP_TRIAL_BAD   := tests/cases/top_trial
TOP_TRIAL_ORDER := $(TOP_TRIAL_BAD)/trial_pin_order.tcl
TOP_TRIAL_PINS  := $(TOP_TRIAL_BAD)/trial_pins.csv

# $(1): case name, $(2): text its failure must hold, $(3): abstract, if not the case's own, $(4): keep-out script
define top_trial_bad_geometry
	$(call expect_failure,top_trial_$(1),$(TOP_TRIAL_MAKE) top-trial-case TOP_TRIAL_CASE=$(1) \
	  TOP_TRIAL_CASE_LEF=$(or $(3),$(1)) TOP_TRIAL_CASE_KEEPOUTS=$(4),$(2))
endef

.PHONY: top-trial-case
TOP_TRIAL_CASE_LEF ?= $(TOP_TRIAL_CASE)
top-trial-case:
	$(call top_trial_geometry,case_$(TOP_TRIAL_CASE),$(TOP_TRIAL_BAD)/$(TOP_TRIAL_CASE_LEF).lef,$(TOP_TRIAL_PINS),$(TOP_TRIAL_ORDER),$(TOP_TRIAL_DIR)/case_$(TOP_TRIAL_CASE).txt,$(TOP_TRIAL_CASE_KEEPOUTS))

TOP_TRIAL_BAD_TIMING = python3 scripts/top_trial_compare.py --output $(CHECKS_DIR)/bad/top_trial_timing.rst \
  --case func_slow $(TOP_TRIAL_BAD)/trial.sdc $(TOP_TRIAL_BAD)/$(1).csv $(TOP_TRIAL_BAD)/trial_flat.csv $(TOP_TRIAL_BAD)/trial_flat.csv

$(TOP_TRIAL_DIR)/case_top.v: $(TOP_TRIAL_BAD)/trial_block.v scripts/top_trial_netlist.py
	@mkdir -p $(@D)
	python3 scripts/top_trial_netlist.py --top $(TOP_TRIAL_TOP) $< $@

.PHONY: top-trial-case-access
top-trial-case-access: $(TOP_TRIAL_DIR)/case_top.v
	$(TOP_TRIAL_MAKE) top-trial-case TOP_TRIAL_CASE=$(TOP_TRIAL_CASE)
	$(call top_trial_access,case_access_$(TOP_TRIAL_CASE),$(TOP_TRIAL_BAD)/$(TOP_TRIAL_CASE).lef,$(TOP_TRIAL_DIR)/case_top.v,\
	  $(TOP_TRIAL_DIR)/case_$(TOP_TRIAL_CASE).txt,$(TOP_TRIAL_DIR)/case_$(TOP_TRIAL_CASE))

check-bad-top-trial:
	$(TOP_TRIAL_MAKE) top-trial-case-access TOP_TRIAL_CASE=trial
	$(call top_trial_bad_geometry,notch_pin,pin tx_ack_valid on M5 at .* lies in the notch)
	$(call top_trial_bad_geometry,supply_m6,supply pin VSS has shapes on M6)
	$(call top_trial_bad_geometry,covered_pin,pin dram_valid\[0\] on M5: the block's own obstruction)
	$(call top_trial_bad_geometry,setback_pin,pin phy_valid on M5 stands 0.096 um back from its edge notch_south)
	$(call top_trial_bad_geometry,wrong_edge,pin tx_ack_nak lies by edge notch_west)
	$(call expect_failure,top_trial_narrow_opening,$(TOP_TRIAL_MAKE) top-trial-case-access \
	  TOP_TRIAL_CASE=narrow_opening,the router reaches every signal pin: FAIL)
	$(call top_trial_bad_geometry,keepout_north,pin tx_ack_valid on M5 faces the obstruction of a top keep-out,trial,$(TOP_TRIAL_BAD)/keepout_north.tcl)
	$(call expect_failure,top_trial_model_off,$(call TOP_TRIAL_BAD_TIMING,trial_model),tx_ack_\*: the model's setup slack differs)
	$(call expect_failure,top_trial_model_hold,$(call TOP_TRIAL_BAD_TIMING,trial_model_hold),phy_valid: the model's hold slack is optimistic by up to 0.10 ps)
	$(call expect_failure,top_trial_sdc_edges,python3 scripts/top_trial_sdc.py $(TOP_TRIAL_BAD)/trial_edges.sdc \
	  $(CHECKS_DIR)/bad/top_trial_top.sdc $(CHECKS_DIR)/bad/top_trial_flat.sdc,trial_edges.sdc line 3: generated clock option -edges)
