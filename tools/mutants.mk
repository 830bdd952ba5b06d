# Proofs of the sign-off mutants that no stimulus at the pins can tell apart
# from the design: equivalence in eqcheck (with gatesyn's readings of the RTL),
# or in Yosys and ABC where eqcheck gave no answer

MUTANTS_DIR    ?= $(BUILD)/mutants
MUTANTS_WALL_S ?= 1500
MUTANTS_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Proofs and their units
# Each patch under tests/cases/mutants/ is applied to a copy of its unit's
# files. A unit holds the readers of the mutated logic and takes its other pins
# as free inputs, so a proof of the unit holds in the block.
MUTANT_PROOFS    := mutant-proof-seqchk_dup_match_stuck mutant-miter-stage_third_entry_bit1
MUTANT_BAD       := stage_second_entry_bit1

seqchk_dup_match_stuck.top   := rpe_seqchk
seqchk_dup_match_stuck.files := rtl/rpe_pkg.sv rtl/rpe_seqchk.sv

# Only the scanner limits what the slots hold, so the staging mutants need it in
# their unit. For eqcheck the unit runs on to the packer, the last reader of the
# staged entry numbers. The miter stops at the staging buffer and compares a
# staged entry number only beside staged_entry, which is all that its readers
# look at.
MUTANT_LINK_SIDE := rtl/rpe_pkg.sv rtl/rpe_scanner.sv rtl/rpe_seqchk.sv rtl/rpe_stage.sv rtl/rpe_packer.sv \
  tests/cases/mutants/rpe_clkgate_model.sv tests/cases/mutants/rpe_link_side.sv
MUTANT_SCAN_STAGE := rtl/rpe_pkg.sv rtl/rpe_scanner.sv rtl/rpe_stage.sv tests/cases/mutants/rpe_clkgate_model.sv \
  tests/cases/mutants/rpe_scan_stage.sv

stage_third_entry_bit1.top         := rpe_link_side
stage_third_entry_bit1.files       := $(MUTANT_LINK_SIDE)
stage_third_entry_bit1.miter_top   := rpe_scan_stage
stage_third_entry_bit1.miter_files := $(MUTANT_SCAN_STAGE)

stage_second_entry_bit1.top         := rpe_link_side
stage_second_entry_bit1.files       := $(MUTANT_LINK_SIDE)
stage_second_entry_bit1.miter_top   := rpe_scan_stage
stage_second_entry_bit1.miter_files := $(MUTANT_SCAN_STAGE)

.PHONY: mutant-proofs check-bad-mutant-proofs

# Every proof runs, side by side with its own log, since the staging proof
# alone takes a quarter of an hour, and the target fails if any of them did
# not pass.
mutant-proofs:
	@mkdir -p $(MUTANTS_DIR)
	@runs=""; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MUTANTS_MAKE) $$proof > $(MUTANTS_DIR)/$$proof.log 2>&1 & runs="$$runs $$!:$$proof"; \
	done; \
	failed=""; \
	for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	for proof in $(MUTANT_PROOFS); do echo "== $$proof"; cat $(MUTANTS_DIR)/$$proof.log; done; \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi; \
	echo "mutant proofs: all passed"

# The lowering to generic gates stops before mapping, but it still needs a
# library with an inverter, a buffer and a two-input gate.
MUTANT_LIBS := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))

# The reference is the original unit in word-level cells, the candidate the
# patched copy in generic gates. Registers are free, not paired, and both
# designs start from a reset of the link side, because the mutants can differ
# in states that no reset reaches. The block holds its resets for far longer
# than four clk_lnk cycles at power-up, and rst stays a free input afterwards.
# The checker refuses inputs in its own folder and paths through links.
# Only exit status 0 passes.
mutant-proof-%:
	rm -rf $(MUTANTS_DIR)/$*
	mkdir -p $(MUTANTS_DIR)/$*/in
	cp --parents $($*.files) $(MUTANTS_DIR)/$*/
	patch -p1 --batch --forward --fuzz=0 -s -d $(MUTANTS_DIR)/$* < tests/cases/mutants/$*.patch
	gatesyn ref --top $($*.top) -o $(MUTANTS_DIR)/$*/in/original.v $($*.files) > $(MUTANTS_DIR)/$*/ref.log 2>&1 \
	  || { tail -n 5 $(MUTANTS_DIR)/$*/ref.log; exit 1; }
	@test -n "$(MUTANT_LIBS)" || { echo "$*: no cell libraries under FLOW_HOME"; exit 1; }
	cd $(MUTANTS_DIR)/$* && gatesyn -e "read_liberty {$(MUTANT_LIBS)}" \
	  "read_rtl -undefined fixed -top $($*.top) $($*.files)" \
	  "synthesize -dump blast=in/mutant.gates.v -stop_after blast" > gates.log 2>&1 || { tail -n 5 gates.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/original.v', 'in/original.v.boxes']" \
	  "  - ['in/mutant.gates.v', 'in/original.v.boxes']" \
	  "verilog_design1_top: '$($*.top)'" \
	  "verilog_design2_top: '$($*.top)'" \
	  "mode: reset" \
	  "reset: {rst: 1}" \
	  "reset_cycles: 4" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(MUTANTS_WALL_S)" \
	  "report_json: report.json" > $(MUTANTS_DIR)/$*/job.yaml
	cd $$(realpath $(MUTANTS_DIR)/$*) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' eqcheck.log; echo "$*: equivalence exit $$status"; exit $$status

# Yosys and ABC: a miter of the original and the patched unit, latch
# correspondence, then property directed reachability. The miter has one
# clock, so the registers behind clock gates take their gates' enables as load
# enables in both copies (scripts/gates_as_enables.py). With every gate kept as
# a latch and a gated clock under clk2fflogic instead, the proof was undecided
# after 900 s. eqcheck found no
# relation between the registers of the link side for the staging mutant
# within 900 s (twice) or 3000 s. Here every register starts at 0 and every
# input, the resets among them, is free in every cycle. The miter must keep
# logic and registers, and a pass needs ABC's "Property proved".
MUTANT_MITER_SCRIPT = \
  "read_slang --ignore-assertions --top $(2) $(addprefix original/,$(3))" \
  "hierarchy -top $(2)" "proc" "flatten" "opt_clean" "rename $(2) gold" "design -stash gold" \
  "read_slang --ignore-assertions --top $(2) $(addprefix mutant/,$(3))" \
  "hierarchy -top $(2)" "proc" "flatten" "opt_clean" "rename $(2) gate" "design -stash gate" \
  "design -copy-from gold -as gold gold" "design -copy-from gate -as gate gate" \
  "miter -equiv -flatten gold gate miter" "hierarchy -top miter" \
  "setundef -zero -init" "setundef -zero -undriven" "setundef -zero" \
  "memory_map" "opt -fast" "async2sync" "dffunmap" "techmap" "opt -fast" \
  "setundef -zero" "dffunmap" "aigmap" "opt_clean" "write_aiger -zinit miter.aig"

mutant-miter-%:
	rm -rf $(MUTANTS_DIR)/$*-miter
	mkdir -p $(MUTANTS_DIR)/$*-miter/original $(MUTANTS_DIR)/$*-miter/mutant
	cp --parents $($*.miter_files) $(MUTANTS_DIR)/$*-miter/original/
	cp --parents $($*.miter_files) $(MUTANTS_DIR)/$*-miter/mutant/
	patch -p1 --batch --forward --fuzz=0 -s -d $(MUTANTS_DIR)/$*-miter/mutant < tests/cases/mutants/$*.patch
	python3 scripts/gates_as_enables.py $(foreach copy,original mutant,$(addprefix $(MUTANTS_DIR)/$*-miter/$(copy)/,$(filter rtl/%,$($*.miter_files))))
	printf '%s\n' $(call MUTANT_MITER_SCRIPT,$*,$($*.miter_top),$($*.miter_files)) > $(MUTANTS_DIR)/$*-miter/miter.ys
	cd $(MUTANTS_DIR)/$*-miter && TMPDIR=/tmp yosys -q -l miter.log miter.ys > /dev/null 2>&1 \
	  || { tail -n 5 miter.log; exit 1; }
	@set -- $$(head -n 1 $(MUTANTS_DIR)/$*-miter/miter.aig); \
	echo "$*: miter of $$4 registers and $$6 gates"; \
	[ "$$5" = 1 ] && [ "$${4:-0}" -gt 0 ] && [ "$${6:-0}" -gt 0 ] || { echo "$*: the miter lost its logic"; exit 1; }
	cd $(MUTANTS_DIR)/$*-miter && TMPDIR=/tmp timeout $$(( $(MUTANTS_WALL_S) + 600 )) yosys-abc \
	  -c "read miter.aig; strash; scleanup; &get; &lcorr; &scl; &put; print_stats; pdr -T $(MUTANTS_WALL_S)" > abc.log 2>&1; \
	  status=$$?; grep -E 'Property|asserted|Reached' abc.log; \
	  [ $$status -eq 0 ] && grep -q '^Property proved' abc.log

# The bad patch can be seen at the unit's pins, so both of its proofs must fail
# with a difference. No answer, a refusal or a crash is no such failure.
check-bad-mutant-proofs:
	@mkdir -p $(MUTANTS_DIR)
	@$(MUTANTS_MAKE) mutant-proof-$(MUTANT_BAD) > $(MUTANTS_DIR)/bad-proof.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$(MUTANT_BAD): proved equivalent, but must fail"; exit 1; \
	elif ! grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANTS_DIR)/$(MUTANT_BAD)/eqcheck.log 2> /dev/null; then \
	  echo "$(MUTANT_BAD): equivalence failed without a difference (see $(MUTANTS_DIR)/bad-proof.log)"; exit 1; \
	fi; \
	echo "$(MUTANT_BAD): equivalence failed as expected (not equivalent)"
	@cp tests/cases/mutants/gate_two_blocks.sv $(MUTANTS_DIR)/gate_two_blocks.sv
	@if python3 scripts/gates_as_enables.py $(MUTANTS_DIR)/gate_two_blocks.sv > $(MUTANTS_DIR)/bad-gates.log 2>&1; then \
	  echo "gate_two_blocks: rewritten, but must fail"; exit 1; \
	elif ! grep -q "2 blocks clocked by held_clk" $(MUTANTS_DIR)/bad-gates.log; then \
	  echo "gate_two_blocks: failed for another reason (see $(MUTANTS_DIR)/bad-gates.log)"; exit 1; \
	fi; \
	echo "gate_two_blocks: the gate rewrite failed as expected (two blocks on one gated clock)"
	@$(MUTANTS_MAKE) mutant-miter-$(MUTANT_BAD) > $(MUTANTS_DIR)/bad-miter.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "$(MUTANT_BAD): miter proved, but must fail"; exit 1; \
	elif ! grep -q 'was asserted in frame' $(MUTANTS_DIR)/$(MUTANT_BAD)-miter/abc.log 2> /dev/null; then \
	  echo "$(MUTANT_BAD): miter failed without a trace (see $(MUTANTS_DIR)/bad-miter.log)"; exit 1; \
	fi; \
	echo "$(MUTANT_BAD): miter failed as expected (trace found)"
