# Hand-off views of the final database, written by laypnr through the flow's run target

HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_WORK     := $(BUILD)/handoff-work
HANDOFF_VARIANT  ?= eco
HANDOFF_RESULTS  := $(FLOW_WORK)/results/asap7/rpe/$(HANDOFF_VARIANT)
HANDOFF_LOGS     := $(FLOW_WORK)/logs/asap7/rpe/$(HANDOFF_VARIANT)
HANDOFF_CORNERS  := slow fast
HANDOFF_DATABASE := $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_RESULTS)/6_final.def

# Speed grades
# The functional mode of the 1.0 GHz grade keeps the name func, and that of
# every other grade is func_<grade>, as in constraints/. Each graded file
# reads constraints/rpe_func.sdc. The shift mode serves every grade.
HANDOFF_GRADES       := 1000ps 900ps
grade_mode            = func$(if $(filter 1000ps,$(1)),,_$(1))
grade_period          = $(patsubst %ps,%,$(1))
HANDOFF_FUNC_MODES   := $(foreach grade,$(HANDOFF_GRADES),$(call grade_mode,$(grade)))
HANDOFF_GRADED_MODES := $(filter func_%,$(HANDOFF_FUNC_MODES))
HANDOFF_MODES        := $(HANDOFF_FUNC_MODES) shift
mode_sources          = constraints/rpe_$(1).sdc $(if $(filter func_%,$(1)),constraints/rpe_func.sdc)

# Each grade gets functional timing models of its own. Their delay and check
# arcs are the same, but the model writer counts clk_lnk's setup uncertainty,
# 3% of the period, into clk_lnk's minimum period.

HANDOFF_SDC        := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rpe_$(mode).sdc)
HANDOFF_SOURCE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rpe_$(mode)_source.sdc)
HANDOFF_LIBERTY    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rpe_$(mode)_$(corner).lib))
HANDOFF_TOP_SDC    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rpe_$(mode)_$(corner)_top.sdc))

HANDOFF_VIEWS := $(HANDOFF_DIR)/rpe.gds $(HANDOFF_DIR)/rpe.v $(HANDOFF_DIR)/rpe.lef $(HANDOFF_DIR)/rpe_pins.csv \
  $(HANDOFF_SDC) $(HANDOFF_SOURCE_SDC) $(HANDOFF_TOP_SDC) $(HANDOFF_DIR)/rpe.spef $(HANDOFF_LIBERTY) \
  $(HANDOFF_DIR)/rpe_scan_chains.txt

# laypnr on a views script, on the final database, with the flow's environment
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) run VIEW_DATABASE=$(abspath $(HANDOFF_RESULTS))/6_final.odb

# Views check of one grade: the shared views, the grade's functional
# constraints and models, and the shift mode's. Every functional file must
# carry the grade's clk_lnk period, and scan_en, which is free in shift, must
# have setup and hold checks in the shift models.
# $(1): grade
handoff_check = python3 scripts/check_views.py --netlist $(HANDOFF_DIR)/rpe.v --lef $(HANDOFF_DIR)/rpe.lef \
  --def $(HANDOFF_RESULTS)/6_final.def --pins $(HANDOFF_DIR)/rpe_pins.csv \
  $(foreach mode,$(call grade_mode,$(1)) shift,--sdc $(HANDOFF_DIR)/rpe_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),--sdc $(HANDOFF_DIR)/rpe_$(mode)_$(corner)_top.sdc) \
    --pair $(HANDOFF_DIR)/rpe_$(mode)_slow.lib $(HANDOFF_DIR)/rpe_$(mode)_fast.lib) \
  $(foreach file,rpe_$(call grade_mode,$(1)).sdc $(foreach corner,$(HANDOFF_CORNERS),rpe_$(call grade_mode,$(1))_$(corner)_top.sdc),\
    --period $(HANDOFF_DIR)/$(file) clk_lnk $(call grade_period,$(1))) \
  $(foreach corner,$(HANDOFF_CORNERS),--checked $(HANDOFF_DIR)/rpe_shift_$(corner).lib scan_en)

HANDOFF_CHECK = status=0; $(foreach grade,$(HANDOFF_GRADES),echo "views of the $(grade) grade"; \
  $(call handoff_check,$(grade)) || status=1;) exit $$status

.PHONY: handoff check-views check-bad-views

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)
	ls -l $(HANDOFF_VIEWS)

# Final database
# The views depend on the files that the eco target writes on the side, which
# have no rules of their own, so they hang on its GDS.
$(HANDOFF_DATABASE): $(HANDOFF_RESULTS)/6_final.gds ;

# Copies
$(HANDOFF_DIR)/rpe.v: $(HANDOFF_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

# The GDS has a rule in the layout flow, so its copy follows the database.
$(HANDOFF_DIR)/rpe.gds: $(HANDOFF_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	test -s $(HANDOFF_RESULTS)/6_final.gds
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(filter-out $(foreach mode,$(HANDOFF_GRADED_MODES),%/rpe_$(mode)_source.sdc),$(HANDOFF_SOURCE_SDC)): \
  $(HANDOFF_DIR)/rpe_%_source.sdc: constraints/rpe_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The graded copies read the 1.0 GHz grade's copy beside them, since
# rpe_func.sdc in the hand-off is the resolved file.
$(foreach mode,$(HANDOFF_GRADED_MODES),$(HANDOFF_DIR)/rpe_$(mode)_source.sdc): $(HANDOFF_DIR)/rpe_%_source.sdc: constraints/rpe_%.sdc
	@mkdir -p $(@D)
	sed 's/ rpe_func\.sdc\]$$/ rpe_func_source.sdc]/' $< > $@.next
	test "$$(grep -c '^source .* rpe_func_source\.sdc\]$$' $@.next)" = 1
	! grep -q 'rpe_func\.sdc' $@.next
	mv $@.next $@

# Scan chains as stitched, each chain's flops from scan_in to scan_out, for
# the test pattern flow
HANDOFF_SCAN_LIST := $(FLOW_REPORTS)/asap7/rpe/base/scan_chains.txt

$(HANDOFF_DIR)/rpe_scan_chains.txt: $(HANDOFF_RESULTS)/6_final.def
	@mkdir -p $(@D)
	test -s $(HANDOFF_SCAN_LIST)
	cp $(HANDOFF_SCAN_LIST) $@

# Pin order
$(HANDOFF_DIR)/rpe_pins.csv: $(HANDOFF_RESULTS)/6_final.def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $< $@

# LEF abstract
# The abstract is clipped to the L of the final DEF, each signal pin is opened
# to its edge, and the result is read back in openroad, as the top will read
# it, before it takes its place in the hand-off.
$(HANDOFF_DIR)/rpe.lef: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def flow/views_abstract.tcl scripts/lef_outline.py flow/views_lef_read.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	rm -f $@ $(HANDOFF_WORK)/rpe_abstract.lef $(HANDOFF_WORK)/rpe_real.lef $(HANDOFF_WORK)/rpe_outline.lef $(HANDOFF_WORK)/rpe_lef_read.txt
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/views_abstract.tcl) RUN_LOG_NAME_STEM=handoff_lef \
	  VIEW_LEF=$(abspath $(HANDOFF_WORK))/rpe_abstract.lef VIEW_REAL_LEF=$(abspath $(HANDOFF_WORK))/rpe_real.lef
	python3 scripts/lef_outline.py --real $(HANDOFF_WORK)/rpe_real.lef \
	  $(HANDOFF_WORK)/rpe_abstract.lef $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_WORK)/rpe_outline.lef
	$(HANDOFF_RUN) OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(abspath flow/views_lef_read.tcl) RUN_LOG_NAME_STEM=handoff_lef_read \
	  VIEW_LEF=$(abspath $(HANDOFF_WORK))/rpe_outline.lef VIEW_WORK=$(abspath $(HANDOFF_WORK)) \
	  VIEW_READ_REPORT=$(abspath $(HANDOFF_WORK))/rpe_lef_read.txt
	! grep '^\[\(WARNING\|ERROR\)' $(HANDOFF_LOGS)/handoff_lef_read.log
	cat $(HANDOFF_WORK)/rpe_lef_read.txt
	mv $(HANDOFF_WORK)/rpe_outline.lef $@

# Parasitics
# The platform's extraction rules hold one model, so one file serves both corners.
$(HANDOFF_DIR)/rpe.spef: $(HANDOFF_RESULTS)/6_final.odb flow/views_parasitics.tcl flow/via_resistance.tcl
	@mkdir -p $(@D)
	rm -f $@
	$(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/views_parasitics.tcl) RUN_LOG_NAME_STEM=handoff_spef \
	  VIEW_SPEF=$(abspath $@) || { rm -f $@; exit 1; }

# Resolved constraints, one session a mode at the slow corner
# $(1): mode
define resolved_constraints
$(HANDOFF_DIR)/rpe_$(1).sdc: $(call mode_sources,$(1)) $(HANDOFF_DIR)/rpe.spef $(HANDOFF_RESULTS)/6_final.odb \
  flow/views_constraints.tcl flow/views_session.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(HANDOFF_RUN) CORNERS=slow RUN_SCRIPT=$(abspath flow/views_constraints.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$(1) \
	  VIEW_SDC=$(abspath constraints/rpe_$(1).sdc) VIEW_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef VIEW_RESOLVED_SDC=$$(abspath $$@) \
	  || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call resolved_constraints,$(mode))))

# Constraints for the top, one session a mode and corner
# The budgets of the resolved constraints that count from a register inside
# the block are moved to count from the clock port by that register's arrival
# at the corner.
# $(1): mode, $(2): corner
define top_constraints
$(HANDOFF_DIR)/rpe_$(1)_$(2)_top.sdc: $(HANDOFF_DIR)/rpe_$(1).sdc $(HANDOFF_DIR)/rpe.spef $(HANDOFF_RESULTS)/6_final.odb \
  flow/views_top_constraints.tcl flow/views_session.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(HANDOFF_RUN) CORNERS=$(2) RUN_SCRIPT=$(abspath flow/views_top_constraints.tcl) RUN_LOG_NAME_STEM=handoff_top_sdc_$(1)_$(2) \
	  VIEW_SDC=$(abspath $(HANDOFF_DIR))/rpe_$(1).sdc VIEW_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef VIEW_TOP_SDC=$$(abspath $$@) \
	  || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_constraints,$(mode),$(corner)))))

# Timing models, one session a mode and corner
# The top times the drivers in front of the ports itself, so each model is
# written from a copy of the SDC without set_driving_cell. A graded copy
# reads the 1.0 GHz grade's copy beside it, which has none.
$(HANDOFF_WORK)/rpe_func.sdc $(HANDOFF_WORK)/rpe_shift.sdc: $(HANDOFF_WORK)/rpe_%.sdc: constraints/rpe_%.sdc
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(foreach mode,$(HANDOFF_GRADED_MODES),$(HANDOFF_WORK)/rpe_$(mode).sdc): $(HANDOFF_WORK)/rpe_%.sdc: constraints/rpe_%.sdc \
  $(HANDOFF_WORK)/rpe_func.sdc
	@mkdir -p $(@D)
	grep -q '^source .* rpe_func\.sdc\]$$' $<
	! grep -q 'set_driving_cell' $<
	cp $< $@

# Every input's hold check carries a guard, because the top drives each input
# into the pin's lumped capacitance, which reads the arrival later than the
# block's real net does (doc/integration.rst gives the figures). 3 ps covered
# up to r021; in r022 scan_in[7]'s 77 um net to its first cell read 4.0 ps.
MODEL_HOLD_GUARD ?= 4.5

# The model writer's own model, and the model handed over
# In the functional modes the writer gives dram_clk and fab_clk no arcs and
# puts the DRAM and fabric arcs on clk_lnk's falling edge. The clock arrivals
# behind the muxes are timed on the flat block, one session a corner, and
# scripts/model_arcs.py relates those arcs to the mux outputs as internal pins.
# $(1): mode, $(2): corner
define timing_model
$(HANDOFF_WORK)/rpe_$(1)_$(2)_writer.lib: $(HANDOFF_DIR)/rpe.spef $(HANDOFF_WORK)/rpe_$(1).sdc $(HANDOFF_RESULTS)/6_final.odb \
  flow/views_timing.tcl flow/views_session.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(HANDOFF_RUN) CORNERS=$(2) RUN_SCRIPT=$(abspath flow/views_timing.tcl) RUN_LOG_NAME_STEM=handoff_lib_$(1)_$(2) \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK))/rpe_$(1).sdc VIEW_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef \
	  VIEW_LIBERTY=$$(abspath $$@) VIEW_LIBRARY=rpe_$(1)_$(2) || { rm -f $$@; exit 1; }

$(if $(filter func%,$(1)),
$(HANDOFF_WORK)/rpe_$(1)_$(2)_divided.json: $(HANDOFF_DIR)/rpe.spef $(HANDOFF_WORK)/rpe_$(1).sdc $(HANDOFF_DIR)/rpe_$(1).sdc \
  $(HANDOFF_RESULTS)/6_final.odb flow/views_divided.tcl flow/views_session.tcl
	@mkdir -p $$(@D)
	rm -f $$@
	$$(HANDOFF_RUN) CORNERS=$(2) RUN_SCRIPT=$(abspath flow/views_divided.tcl) RUN_LOG_NAME_STEM=handoff_divided_$(1)_$(2) \
	  VIEW_SDC=$(abspath $(HANDOFF_WORK))/rpe_$(1).sdc VIEW_RESOLVED_SDC=$(abspath $(HANDOFF_DIR))/rpe_$(1).sdc \
	  VIEW_SPEF=$(abspath $(HANDOFF_DIR))/rpe.spef VIEW_ROOT_PORT=clk_lnk VIEW_ROOT_CLOCK=clk_lnk \
	  VIEW_DIVIDED=$$(abspath $$@) || { rm -f $$@; exit 1; }
	grep 'divided clocks:' $(HANDOFF_LOGS)/handoff_divided_$(1)_$(2).log
)

$(HANDOFF_DIR)/rpe_$(1)_$(2).lib: $(HANDOFF_WORK)/rpe_$(1)_$(2)_writer.lib $(HANDOFF_DIR)/rpe_$(1).sdc scripts/model_arcs.py \
  $(if $(filter func%,$(1)),$(HANDOFF_WORK)/rpe_$(1)_$(2)_divided.json)
	python3 scripts/model_arcs.py --sdc $(HANDOFF_DIR)/rpe_$(1).sdc \
	  $(if $(filter func%,$(1)),--measured $(HANDOFF_WORK)/rpe_$(1)_$(2)_divided.json) \
	  --hold-guard $$(MODEL_HOLD_GUARD) $$< $$@ || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

HANDOFF_WRITER := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/rpe_$(mode)_$(corner)_writer.lib \
  $(if $(filter func%,$(mode)),$(HANDOFF_WORK)/rpe_$(mode)_$(corner)_divided.json)))
.SECONDARY: $(HANDOFF_WRITER)

# Agreement of the views
check-views:
	$(HANDOFF_CHECK)

# Bad inputs: a fast view with the slow clock-to-output, a view with a
# falling-edge arc, a LEF without one bus
# bit, a LEF with an obstruction or a pin over the notch, a LEF with a pin under
# an obstruction of its layer or shut off from its edge by one, a LEF whose
# OVERLAP shape is the bounding box, constraints that source a helper, the
# 1.0 GHz constraints given as the 900 ps grade's, a view whose input has lost
# its hold check, forwarded clock arrivals that wrapped past the root period,
# and a DEF with a pin away from the edges
VIEW_CASES := tests/cases/checks
VIEW_CHECK  = python3 scripts/check_views.py --netlist $(VIEW_CASES)/views_rpe.v --def $(VIEW_CASES)/views_rpe.def

check-bad-views:
	$(call expect_failure,views_fast_as_slow,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_rpe.lef --sdc $(VIEW_CASES)/views_rpe.sdc \
	  --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast_as_slow.lib,is not faster)
	$(call expect_failure,views_falling,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_rpe.lef --sdc $(VIEW_CASES)/views_rpe.sdc \
	  --pair $(VIEW_CASES)/views_falling.lib $(VIEW_CASES)/views_fast.lib,has a falling_edge arc of clk_lnk)
	$(call expect_failure,views_missing_bit,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_missing_bit.lef --sdc $(VIEW_CASES)/views_rpe.sdc \
	  --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,q\[1\] is in the netlist but not in the LEF)
	$(call expect_failure,views_notch_obstruction,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_notch_obstruction.lef \
	  --sdc $(VIEW_CASES)/views_rpe.sdc --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,obstruction on M1 reaches outside DIEAREA)
	$(call expect_failure,views_notch_pin,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_notch_pin.lef \
	  --sdc $(VIEW_CASES)/views_rpe.sdc --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,pin clk_lnk on M5 reaches outside DIEAREA)
	$(call expect_failure,views_covered_pin,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_covered_pin.lef \
	  --sdc $(VIEW_CASES)/views_rpe.sdc --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,pin q\[0\] on M5 lies under the obstruction)
	$(call expect_failure,views_setback_pin,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_setback_pin.lef \
	  --sdc $(VIEW_CASES)/views_rpe.sdc --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,pin q\[1\] on M5 stands 0.096 um back from the south edge)
	$(call expect_failure,views_box_overlap,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_box_overlap.lef \
	  --sdc $(VIEW_CASES)/views_rpe.sdc --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,OVERLAP polygon differs from DIEAREA)
	$(call expect_failure,views_sourced,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_rpe.lef --sdc $(VIEW_CASES)/views_sourced.sdc \
	  --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib,views_sourced.sdc line 3 sources another file)
	$(call expect_failure,views_grade_period,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_rpe.lef --sdc $(VIEW_CASES)/views_rpe.sdc \
	  --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_fast.lib \
	  --period $(VIEW_CASES)/views_rpe.sdc clk_lnk 900,clock clk_lnk has a period of 1000 ps$(comma) not 900)
	$(call expect_failure,views_no_hold,$(VIEW_CHECK) --lef $(VIEW_CASES)/views_rpe.lef --sdc $(VIEW_CASES)/views_rpe.sdc \
	  --pair $(VIEW_CASES)/views_slow.lib $(VIEW_CASES)/views_no_hold.lib \
	  --checked $(VIEW_CASES)/views_no_hold.lib phy_valid,phy_valid has no hold check in)
	$(call expect_failure,views_wrapped,python3 scripts/model_arcs.py --sdc $(VIEW_CASES)/views_wrapped.sdc \
	  --measured $(VIEW_CASES)/views_wrapped_divided.json $(VIEW_CASES)/views_wrapped_writer.lib \
	  $(CHECKS_DIR)/bad/views_wrapped.lib,dram_clk arrives ahead of the mux output)
	$(call expect_failure,views_pin_inside,python3 scripts/pin_table.py $(VIEW_CASES)/views_pin_inside.def \
	  $(CHECKS_DIR)/bad/views_pin_inside.csv,tx_ack_valid .* from the nearest edge)
