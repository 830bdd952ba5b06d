# Testbench runs in Poppy, one per plusargs entry of the design file

BENCH_WORK  ?= $(BUILD)/bench/poppy
BENCH_SEED  ?= 1
BENCH_DESIGN ?= design.json
BENCH_QUERY  = python3 -c "import json, sys; d = json.load(open('$(BENCH_DESIGN)')); print(*eval(sys.argv[1]), sep='\n')"
BENCH_FILES  = $(shell $(BENCH_QUERY) "d['files'] + d['bench']['files']")
# A run's plusargs are joined by colons, since a plusarg may hold a comma list.
BENCH_RUNS   = $(shell $(BENCH_QUERY) "[p.replace(' ', ':') for p in d['bench']['plusargs']]")

# The clock muxes instantiate kit cells, taken from the platform's models.
BENCH_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS  = $(foreach file,$(wildcard $(BENCH_CELL_DIR)/asap7sc7p5t_*.v),-v $(file))

# A run passes when Poppy exits 0, its last BENCH line is BENCH PASS and no
# BENCH FAIL or BENCH ERROR line was printed. Its FIGURE lines are repeated.
# $(1): runs, plusargs joined by commas, $(2): work folder, $(3): sources and options
define bench_runs
	@mkdir -p $(2)
	@failed=0; \
	for run in $(1); do \
	  name=$$(echo "$$run" | tr -d '+' | tr '=:' '-_'); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim $(3) --top rpe_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	    $$(echo "$$run" | tr ':' ' ') +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  figures=$$(grep -E '^FIGURE' $$log | cut -d ' ' -f 2- | paste -sd ' '); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH (FAIL|ERROR)' $$log; then \
	    printf '%-24s pass  %6.1f s  %s\n' "$$name" "$$seconds" "$$figures"; \
	  else \
	    printf '%-24s FAIL  %6.1f s  %s (exit %s, see %s)\n' "$$name" "$$seconds" "$$figures" "$$code" "$$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-netlist
bench:
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in $(BENCH_DESIGN)"; exit 1; }
	@test -n "$(BENCH_CELLS)" || { echo "bench: no kit cell models under FLOW_HOME"; exit 1; }
	$(call bench_runs,$(BENCH_RUNS),$(BENCH_WORK),$(BENCH_CELLS) -nospecify $(BENCH_FILES))

# Gate-level runs on a netlist, which starts from X. The kit models its cells
# at R only, so the L and SL cells get copies of those models under their own
# names. Runs are given as in BENCH_RUNS, for example
# BENCH_NETLIST_RUNS="+test=acklat +test=errors:+seed=2".
BENCH_NETLIST      ?= $(SYNTH_NETLIST)
BENCH_NETLIST_RUNS ?= $(BENCH_RUNS)
BENCH_NETLIST_WORK ?= $(BUILD)/bench/netlist

# More simulator options, such as a random start (--two-state=random:1 --two-state-module rpe)
BENCH_NETLIST_OPTIONS ?=

BENCH_TB_FILES      = $(shell $(BENCH_QUERY) "d['bench']['files']")
BENCH_VT_DIR        = $(BENCH_NETLIST_WORK)/cells
BENCH_R_MODELS      = $(wildcard $(BENCH_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
BENCH_VT_MODELS     = $(foreach vt,L SL,$(foreach file,$(BENCH_R_MODELS),$(BENCH_VT_DIR)/$(subst _RVT_,_$(vt)VT_,$(notdir $(file)))))

bench-netlist:
	@test -r "$(BENCH_NETLIST)" || { echo "bench-netlist: cannot read netlist '$(BENCH_NETLIST)'"; exit 1; }
	@test -n "$(BENCH_NETLIST_RUNS)" || { echo "bench-netlist: no runs"; exit 1; }
	@test -n "$(BENCH_CELLS)" || { echo "bench-netlist: no kit cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(BENCH_VT_DIR)
	@for vt in L SL; do \
	  for file in $(BENCH_R_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(BENCH_VT_DIR)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/") || exit 1; \
	  done; \
	done
	$(call bench_runs,$(BENCH_NETLIST_RUNS),$(BENCH_NETLIST_WORK),$(BENCH_CELLS) $(addprefix -v ,$(BENCH_VT_MODELS)) \
	  -v $(BENCH_CELL_DIR)/empty.v -nospecify $(BENCH_NETLIST_OPTIONS) $(abspath $(BENCH_NETLIST)) $(BENCH_TB_FILES))

# Scan shift on the RTL in test mode, with the design's assertions on
# (tb/scan/rpe_shift_rtl_tb.sv), in Poppy. Each run is SLOTS:reset order. A
# run passes when Poppy exits 0, no ERROR or FATAL line was printed and its
# last SHIFT line is SHIFT PASS.
SHIFT_RTL_RUNS ?= 3:0123 3:3120 2:2301 2:1032
SHIFT_RTL_WORK ?= $(BUILD)/shift-rtl
SHIFT_RTL_DIR  ?= rtl
SHIFT_RTL_FILES = $(patsubst rtl/%,$(SHIFT_RTL_DIR)/%,$(RTL_FILES)) models/fakeregfile_128x64.v models/fakeregfile_64x64.v

.PHONY: shift-rtl shift-rtl-unmended check-bad-shift-rtl

shift-rtl:
	@test -n "$(BENCH_CELLS)" || { echo "shift-rtl: no kit cell models under FLOW_HOME"; exit 1; }
	@mkdir -p $(SHIFT_RTL_WORK)
	@failed=0; \
	for run in $(SHIFT_RTL_RUNS); do \
	  slots=$${run%%:*}; order=$${run#*:}; log=$(SHIFT_RTL_WORK)/slots$$slots-order$$order.log; \
	  poppy sim $(BENCH_CELLS) -nospecify $(SHIFT_RTL_FILES) tb/scan/rpe_shift_rtl_tb.sv --top rpe_shift_rtl_tb \
	    --seed $(BENCH_SEED) --threads $(THREADS) -G SLOTS=$$slots +reset_order=$$order > $$log 2>&1; code=$$?; \
	  last=$$(grep -E '^SHIFT (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "SHIFT PASS" ] && ! grep -qE '^(ERROR|FATAL)' $$log; then \
	    echo "shift-rtl SLOTS=$$slots order $$order: pass ($$(grep -E '^SHIFT SLOTS' $$log | cut -d: -f2- | cut -c2-))"; \
	  else \
	    echo "shift-rtl SLOTS=$$slots order $$order: FAIL (exit $$code, see $$log)"; \
	    grep -E -A1 '^(ERROR|FATAL)' $$log | head -n 6; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SHIFT RTL FAIL"; exit 1; fi; echo "SHIFT RTL PASS"

# Bad input: the packer's stability assertion without its test-enable
# qualifier, as in release 1.4
shift-rtl-unmended:
	rm -rf $(SHIFT_RTL_WORK)/unmended-src
	mkdir -p $(SHIFT_RTL_WORK)/unmended-src
	cp -r rtl $(SHIFT_RTL_WORK)/unmended-src/
	patch -p1 -s --no-backup-if-mismatch -d $(SHIFT_RTL_WORK)/unmended-src < tests/faults/shift_stability_unqualified.patch
	$(MAKE) --no-print-directory shift-rtl SHIFT_RTL_DIR=$(SHIFT_RTL_WORK)/unmended-src/rtl SHIFT_RTL_WORK=$(SHIFT_RTL_WORK)/unmended

check-bad-shift-rtl:
	$(call expect_failure,shift_rtl_unmended,$(MAKE) --no-print-directory shift-rtl-unmended,rpe_packer.sv:[0-9]*: \[ProcAssertFail\] concurrent assertion failed)
