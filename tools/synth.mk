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

# ECO 2's roll-in
# Release 1.3.1 carried the check enable's late copy as a patch on a copy of
# 5c6a6a2's RTL, where the spare flop held it inverted (crc_check_off_late). The
# mainline holds it in true polarity (crc_check_en_late). The patched copy is
# rebuilt from the repository's history and synthesized, and the mainline's
# synthesized netlist is proved against its word-level reading. In the proof's
# copy of the netlist that one register takes the copy's name and holds the
# complement, between two inverters (tests/cases/rollin_registers.txt), since
# the checker pairs registers of one polarity only beside these divided
# clocks. A shallow clone lacks the commit, and the proof then fails.
ROLLIN_COMMIT    := 5c6a6a2
ROLLIN_DIR       := $(BUILD)/rollin
ROLLIN_REGISTERS := tests/cases/rollin_registers.txt
ROLLIN_GOLDEN    := $(ROLLIN_DIR)/golden
ROLLIN_FAULT     := tests/faults/crc_count_gated.patch

.PHONY: equiv-rollin rollin-proof check-bad-equiv-rollin

$(ROLLIN_GOLDEN)/rpe.v: $(STAMPS)/synth
	rm -rf $(ROLLIN_DIR)/src $(ROLLIN_GOLDEN)
	mkdir -p $(ROLLIN_DIR)/src $(ROLLIN_GOLDEN)
	git archive $(ROLLIN_COMMIT) rtl tb models eco/eco2.patch | tar -x -C $(ROLLIN_DIR)/src
	patch -p1 -s --no-backup-if-mismatch -d $(ROLLIN_DIR)/src < $(ROLLIN_DIR)/src/eco/eco2.patch
	gatesyn tools/synth.tcl $(ROLLIN_GOLDEN) $(SLOTS) $(SYNTH_THREADS) $(addprefix $(ROLLIN_DIR)/src/,$(RTL_FILES)) \
	  > $(ROLLIN_GOLDEN)/synth.log 2>&1 || { grep -E 'ERROR|FLOW-04' $(ROLLIN_GOLDEN)/synth.log; exit 1; }

# The proof of a netlist of the mainline's RTL (ROLLIN_NETLIST) in ROLLIN_WORK
ROLLIN_NETLIST ?= $(SYNTH_NETLIST)
ROLLIN_WORK    ?= $(EQUIV_DIR)/rollin

rollin-proof: SYNTH_DIR = $(ROLLIN_GOLDEN)
rollin-proof: SYNTH_WORDS = $(ROLLIN_GOLDEN)/words.v
rollin-proof: $(ROLLIN_GOLDEN)/rpe.v
	test -s $(ROLLIN_NETLIST)
	mkdir -p $(ROLLIN_WORK)
	python3 scripts/rename_instances.py $(ROLLIN_REGISTERS) $(ROLLIN_NETLIST) -o $(ROLLIN_WORK)/mainline.v
	$(call run_equiv,$(ROLLIN_WORK)/proof,$(ROLLIN_WORK)/mainline.v,0)

equiv-rollin: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory rollin-proof

# Bad input: the mainline with the count gated by the check again, as in
# release 1.0.1. (With the late copy read nowhere, synthesis drops the
# register, and the proof's copy has none to rename.)
$(STAMPS)/rollin-fault: FORCE
	$(call stamp,$(ROLLIN_FAULT))

$(ROLLIN_DIR)/fault/rpe.v: $(STAMPS)/synth $(STAMPS)/rollin-fault
	rm -rf $(ROLLIN_DIR)/fault
	mkdir -p $(ROLLIN_DIR)/fault/src
	cp -r rtl $(ROLLIN_DIR)/fault/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ROLLIN_DIR)/fault/src < $(ROLLIN_FAULT)
	gatesyn tools/synth.tcl $(ROLLIN_DIR)/fault $(SLOTS) $(SYNTH_THREADS) $(addprefix $(ROLLIN_DIR)/fault/src/,$(RTL_FILES)) \
	  > $(ROLLIN_DIR)/fault/synth.log 2>&1 || { grep -E 'ERROR|FLOW-04' $(ROLLIN_DIR)/fault/synth.log; exit 1; }

check-bad-equiv-rollin: $(ROLLIN_GOLDEN)/rpe.v $(ROLLIN_DIR)/fault/rpe.v
	$(call expect_failure,equiv_rollin_fault,$(MAKE) --no-print-directory rollin-proof \
	  ROLLIN_NETLIST=$(ROLLIN_DIR)/fault/rpe.v ROLLIN_WORK=$(EQUIV_DIR)/rollin-bad,NOT-EQUIVALENT)
