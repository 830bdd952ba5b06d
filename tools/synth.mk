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

# Synthesis of ECO 2's patched copy, the reference of the ECO's equivalence
ECO2_SYNTH_DIR := $(BUILD)/eco2/synth
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rpe_eco2.json"))["files"]))')

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_DIR)/rpe.v

$(STAMPS)/eco2-synth: $(ECO2_SRC)/applied FORCE
	$(call stamp,tools/synth.tcl constraints/rpe_func_900ps.sdc constraints/rpe_func.sdc eco/rpe_eco2.json $(STAMPS)/eco2-src,SLOTS=$(SLOTS))

$(ECO2_SYNTH_DIR)/rpe.v: $(STAMPS)/eco2-synth
	mkdir -p $(ECO2_SYNTH_DIR)
	rm -f $@
	gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR) $(SLOTS) $(SYNTH_THREADS) $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { grep -E 'ERROR|FLOW-04' $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/summary.txt

# The ECO 2 netlist, scan stitched and routed, against the word-level reading
# of the patched copy. The spare flop that holds the new register keeps its
# spare name in the layout, so the proof's copy of the netlist takes the
# register's name from eco/eco2_registers.txt, or eqcheck finds it no partner.
ECO2_NETLIST ?= $(BUILD)/flow/results/asap7/rpe/eco2/6_final.v

.PHONY: equiv-eco2 check-bad-equiv-eco2

equiv-eco2: SYNTH_DIR = $(ECO2_SYNTH_DIR)
equiv-eco2: SYNTH_WORDS = $(ECO2_SYNTH_DIR)/words.v
equiv-eco2: $(ECO2_SYNTH_DIR)/rpe.v
	test -s $(ECO2_NETLIST)
	mkdir -p $(EQUIV_DIR)
	python3 scripts/rename_instances.py eco/eco2_registers.txt $(ECO2_NETLIST) -o $(EQUIV_DIR)/eco2_netlist.v
	$(call run_equiv,$(EQUIV_DIR)/eco2,$(EQUIV_DIR)/eco2_netlist.v,1)

# Bad input: release 1.3's own netlist, whose spare flop is still unused
check-bad-equiv-eco2: $(ECO2_SYNTH_DIR)/rpe.v
	$(call expect_failure,equiv_eco2_release,$(MAKE) --no-print-directory equiv-eco2 EQUIV_DIR=$(EQUIV_DIR)/bad \
	  ECO2_NETLIST=$(BUILD)/flow/results/asap7/rpe/eco/6_final.v,NOT-EQUIVALENT)
