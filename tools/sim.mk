# Testbench runs in Poppy, one per plusargs entry of design.json

BENCH_WORK  ?= $(BUILD)/bench/poppy
BENCH_SEED  ?= 1
BENCH_QUERY  = python3 -c "import json, sys; d = json.load(open('design.json')); print(*eval(sys.argv[1]), sep='\n')"
BENCH_FILES  = $(shell $(BENCH_QUERY) "d['files'] + d['bench']['files']")
BENCH_RUNS   = $(shell $(BENCH_QUERY) "[p.replace(' ', ',') for p in d['bench']['plusargs']]")

# The clock muxes instantiate kit cells, taken from the platform's models.
BENCH_CELLS  = $(foreach file,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v),-v $(file))

# A run passes when Poppy exits 0, its last BENCH line is BENCH PASS and no
# BENCH FAIL or BENCH ERROR line was printed.
.PHONY: bench
bench:
	@mkdir -p $(BENCH_WORK)
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs in design.json"; exit 1; }
	@test -n "$(BENCH_CELLS)" || { echo "bench: no kit cell models under FLOW_HOME"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo "$$run" | tr -d '+' | tr '=,' '-_'); \
	  log=$(BENCH_WORK)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim $(BENCH_CELLS) -nospecify $(BENCH_FILES) --top rpe_tb --seed $(BENCH_SEED) --threads $(THREADS) \
	    $$(echo "$$run" | tr ',' ' ') +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH (FAIL|ERROR)' $$log; then \
	    printf '%-24s pass  %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL  %6.1f s  (exit %s, see %s)\n' "$$name" "$$seconds" "$$code" "$$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
