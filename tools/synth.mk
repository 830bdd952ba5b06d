# Synthesis (gatesyn) and equivalence checking (eqcheck)

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 8
SYNTH_NETLIST := $(SYNTH_DIR)/rpe.v
SYNTH_WORDS := $(SYNTH_DIR)/words.v
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Netlist of the flow after global placement, with scan stitched
PLACED_NETLIST ?= $(BUILD)/flow/results/asap7/rpe/base/3_place.v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_WALL_S ?= 600

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_NLDM)/fakeregfile_128x64.lib $(ASAP7_NLDM)/fakeregfile_64x64.lib

.PHONY: synth synth-units equiv equiv-synth

synth: $(SYNTH_NETLIST)

$(SYNTH_WORDS): $(SYNTH_NETLIST) ;

# SLOTS changes the netlist and is hashed with the inputs
$(STAMPS)/synth: FORCE
	$(call stamp,tools/synth.tcl constraints/rpe_func_900ps.sdc constraints/rpe_func.sdc design.json $(RTL_FILES),SLOTS=$(SLOTS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SLOTS) $(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E 'ERROR|FLOW-04' $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt

# cell counts by unit, from a run that keeps the hierarchy
synth-units:
	mkdir -p $(SYNTH_DIR)/units
	gatesyn tools/synth.tcl $(SYNTH_DIR)/units $(SLOTS) $(SYNTH_THREADS) units $(RTL_FILES) > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { grep -E 'ERROR' $(SYNTH_DIR)/units/synth.log; exit 1; }

# Each proof pairs the netlist's flops one to one with those of the word-level
# reference that synthesis wrote beside it. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. Only exit status 0 passes.
define run_equiv
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	tclsh tools/equiv_job.tcl $(2) $(SYNTH_WORDS) $(1) $(EQUIV_WALL_S) $(3) $(CELL_LIBS) $(MACRO_LIBS)
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' eqcheck.log; echo "equivalence exit $$status"; exit $$status
endef

# placed netlist, scan stitched
equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call run_equiv,$(EQUIV_DIR)/placed,$(PLACED_NETLIST),1)

# synthesized netlist
equiv-synth: $(SYNTH_NETLIST)
	$(call run_equiv,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),0)
