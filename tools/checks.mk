# The project's own checks of the targets that sign-off does not measure
#
# The layout checks run in openroad through the flow's run target, so they read
# the flow's LEF and Liberty. The reset check runs in Poppy, the scan check in
# Verilator on cell models that Yosys builds from the Liberty files.

# Speed grades
# One layout is signed off at each grade, and only the functional constraints
# differ between them. The 1.0 GHz grade keeps the plain names of files and
# folders, and another grade adds its name (build/checks_900ps). A trial's
# checks may take their own prefix (build/checks-trial_900ps). A grade's
# file sources rpe_func.sdc from its own folder, so both are read in place.
GRADES ?= 1000ps 900ps
GRADE  ?= 1000ps
grade_suffix = $(if $(filter 1000ps,$(1)),,$(2)$(1))
GRADE_SDC = constraints/rpe_func$(call grade_suffix,$(GRADE),_).sdc

CHECKS_PREFIX   ?= checks
CHECKS_DIR      ?= $(BUILD)/$(CHECKS_PREFIX)$(call grade_suffix,$(GRADE),_)
CHECKS_FLOW     := $(abspath $(CHECKS_DIR)/flow)
CHECKS_RESULTS  := $(BUILD)/flow/results/asap7/rpe/base
CHECKS_OPENROAD := $(shell command -v openroad)
CHECK_DEF       ?= $(CHECKS_RESULTS)/final.def
CHECK_CORNERS   ?= slow fast
SCAN_NETLIST    ?= $(CHECKS_RESULTS)/6_final.v
XCHECK_NETLIST  ?=
DIVIDED_SDC     ?= $(GRADE_SDC)
CHECK_SEED      ?= 1

# The test mode has no grade, so it is timed with the 1.0 GHz grade only.
CHECK_MODES ?= func $(abspath $(GRADE_SDC))$(if $(filter 1000ps,$(GRADE)), shift $(abspath constraints/rpe_shift.sdc))

CHECKS_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_CELL_LIBS  := $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(CHECKS_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
CHECKS_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CHECKS_MACRO_MODELS := models/fakeregfile_128x64.v models/fakeregfile_64x64.v
CHECKS_DESIGN  ?= design.json
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_DESIGN)"))["files"]))')

# openroad on a script, with the flow's environment; the log lands in the checks' folder
CHECKS_RUN = mkdir -p $(CHECKS_FLOW) && $(MAKE) --no-print-directory -s -C $(CHECKS_FLOW) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(CHECKS_FLOW) FLOW_VARIANT=checks \
  OPENROAD_EXE=$(CHECKS_OPENROAD) NUM_CORES=4 run

comma := ,

# A bad input must fail, and for the reason given.
# $(1): name, $(2): command, $(3): text the output must hold
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	  echo "$(1): passed, but must fail (see $(CHECKS_DIR)/bad/$(1).log)"; exit 1; \
	elif ! grep -q "$(3)" $(CHECKS_DIR)/bad/$(1).log; then \
	  echo "$(1): failed without '$(3)' (see $(CHECKS_DIR)/bad/$(1).log)"; exit 1; \
	else \
	  echo "$(1): failed as expected ($(3))"; \
	fi
endef

.PHONY: checks checks-bad check-clock-skew check-divided-clocks check-bad-divided-clocks check-cross-ratio check-bad-cross-ratio-page check-utilization check-vt-share \
  check-reset-xcheck check-scan-shift check-bad-clock-skew check-bad-cross-ratio check-bad-utilization \
  check-bad-vt-share check-bad-reset-xcheck check-bad-gate-xcheck check-bad-scan-shift check-gate-placement check-bad-gate-placement

# Every check runs, and the target fails if any of them failed. The checks
# that read the functional constraints run once at each grade.
CHECKS_BY_GRADE := check-clock-skew check-divided-clocks check-cross-ratio
CHECKS_ONCE     := check-utilization check-vt-share check-gate-placement check-spare-cells check-reset-xcheck check-scan-shift

checks:
	@failed=""; \
	for grade in $(GRADES); do \
	  for check in $(CHECKS_BY_GRADE); do \
	    echo "== $$check at $$grade"; \
	    $(CHECKS_MAKE) $$check GRADE=$$grade || failed="$$failed $$check($$grade)"; \
	  done; \
	done; \
	for check in $(CHECKS_ONCE); do \
	  echo "== $$check"; \
	  $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed at $(GRADES)"

checks-bad: check-bad-clock-skew check-bad-divided-clocks check-bad-cross-ratio check-bad-cross-ratio-page check-bad-mutant-proofs check-bad-utilization check-bad-vt-share check-bad-gate-placement check-bad-spare-cells \
  check-bad-reset-xcheck check-bad-gate-xcheck check-bad-scan-shift check-bad-views check-bad-power-idle check-bad-endpoint-slack

# Clock insertion and skew
check-clock-skew:
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/clock_skew.tcl) RUN_LOG_NAME_STEM=clock_skew \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)"

# Cross-ratio path report
# Its output is kept for the page that make cross-ratio-page writes.
check-cross-ratio:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/cross_ratio_report.tcl) RUN_LOG_NAME_STEM=cross_ratio \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  | tee $(CHECKS_DIR)/cross_ratio.txt

# Divided clock paths, functional mode only: the divided clocks exist only there
check-divided-clocks:
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/divided_clock_paths.tcl) RUN_LOG_NAME_STEM=divided_clocks \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_MODES="func $(abspath $(DIVIDED_SDC))" CHECK_CORNERS="$(CHECK_CORNERS)" \
	  PATH_REPORT_DIR=$(abspath $(CHECKS_DIR)/divided_paths)

# Utilization on the L
check-utilization:
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/utilization.tcl) RUN_LOG_NAME_STEM=utilization \
	  CHECK_DEF=$(abspath $(CHECK_DEF))

# SLVT share
check-vt-share:
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/vt_share.tcl) RUN_LOG_NAME_STEM=vt_share \
	  CHECK_DEF=$(abspath $(CHECK_DEF))

# Clock gates by their registers: inside their registers' box and within this
# distance of their centre
GATE_DISTANCE_UM ?= 15
check-gate-placement:
	$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/gate_placement.tcl) RUN_LOG_NAME_STEM=gate_placement \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) GATE_DISTANCE_UM=$(GATE_DISTANCE_UM)

# Four-state reset simulation, of the RTL and, when XCHECK_NETLIST is given, of that
# netlist. The RTL's wrappers instantiate kit cells, so both runs read the kit's
# cell models, with timing checks off. The kit models RVT only, so LVT and SLVT
# copies are made by name, without a second copy of its primitives.
CHECKS_XCHECK_CELLS := $(CHECKS_DIR)/xcheck/cells

$(CHECKS_XCHECK_CELLS)/done: $(CHECKS_CELL_MODELS)
	@rm -rf $(CHECKS_XCHECK_CELLS)
	@mkdir -p $(CHECKS_XCHECK_CELLS)
	@for model in $(CHECKS_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(CHECKS_XCHECK_CELLS)/$$name.v; \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(CHECKS_XCHECK_CELLS)/$${name}_$$vt.v; \
	  done; \
	done
	@touch $@

# The gate probe is bound into every kit clock gate and reports a gate enable that
# is unknown after reset. It fails when it finds fewer gates than the count given
# here, and always when it finds none. That count is the number of lines that
# instantiate the wrapper in the RTL, and of gate cells in the netlist.
CHECKS_GATE_PROBE := tb/xcheck/rpe_gate_xprobe.sv
CHECKS_RTL_GATES   = $$(grep -hE '^[[:space:]]*rpe_clkgate[[:space:]]' $(CHECKS_RTL) | wc -l)
CHECKS_NET_GATES   = $$(grep -cE '^[[:space:]]*ICGx[[:alnum:]]+_ASAP7_75t_(R|L|SL)[[:space:]]' $(XCHECK_NETLIST))

# $(1): design files, $(2): log, $(3): gates expected at least
define reset_xcheck
	@mkdir -p $(dir $(2))
	poppy sim -nospecify $(addprefix -v ,$(wildcard $(CHECKS_XCHECK_CELLS)/*.v)) $(1) tb/xcheck/rpe_xcheck_tb.sv $(CHECKS_GATE_PROBE) \
	  --top rpe_xcheck_tb --seed $(CHECK_SEED) --threads $(THREADS) +xcheck_gates=$(3) > $(2) 2>&1; status=$$?; \
	  grep "XCHECK" $(2); \
	  if [ $$status -ne 0 ] && ! grep -q "XCHECK.*FAIL" $(2); then tail -20 $(2); fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $(2) || ! grep -q "^XCHECK GATES PASS" $(2); then \
	    echo "reset xcheck: FAIL ($(2))"; exit 1; \
	  fi
endef

check-reset-xcheck: $(CHECKS_XCHECK_CELLS)/done
	$(call reset_xcheck,$(CHECKS_RTL) $(CHECKS_MACRO_MODELS),$(CHECKS_DIR)/xcheck/rtl.log,$(CHECKS_RTL_GATES))
ifneq ($(XCHECK_NETLIST),)
	test -r $(XCHECK_NETLIST) || { echo "reset xcheck: cannot read $(XCHECK_NETLIST)"; exit 1; }
	$(call reset_xcheck,$(CHECKS_MACRO_MODELS) $(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck/netlist.log,$(CHECKS_NET_GATES))
endif

# Scan shift simulation of the stitched netlist
# The cells come from Liberty, which leaves the clock gates out, so their
# models are read beside them.
$(CHECKS_DIR)/scan/cells.v: $(CHECKS_CELL_LIBS)
	@mkdir -p $(CHECKS_DIR)/scan/lib
	for lib in $(CHECKS_CELL_LIBS); do \
	  case $$lib in \
	    *.gz) zcat $$lib > $(CHECKS_DIR)/scan/lib/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(CHECKS_DIR)/scan/lib/ ;; \
	  esac; \
	done
	yosys -q -p "$(foreach lib,$(CHECKS_CELL_LIBS),read_liberty -ignore_miss_func $(CHECKS_DIR)/scan/lib/$(notdir $(lib:.gz=));) write_verilog -noattr $@" \
	  > $(CHECKS_DIR)/scan/cells.log 2>&1 || { cat $(CHECKS_DIR)/scan/cells.log; exit 1; }

# The chain tracer reads the same Liberty files, and the macros' own, to tell
# buffers, inverters, scan flops and latches from other cells.
SCAN_LIBERTY := $(CHECKS_CELL_LIBS) $(CHECKS_NLDM)/fakeregfile_128x64.lib $(CHECKS_NLDM)/fakeregfile_64x64.lib
SCAN_TRACE    = python3 scripts/scan_chains.py $(addprefix --liberty ,$(SCAN_LIBERTY))

# $(1): netlist, $(2): work folder
define scan_shift
	test -r $(1) || { echo "scan shift: cannot read $(1)"; exit 1; }
	@mkdir -p $(2)
	$(SCAN_TRACE) $(1) --plusargs $(2)/chains.args
	verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  -Wno-UNOPTFLAT --top-module rpe_scan_tb -Mdir $(2)/obj -o rpe_scan \
	  $(CHECKS_DIR)/scan/cells.v models/icg_cells.v $(CHECKS_MACRO_MODELS) $(1) tb/scan/rpe_scan_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "scan shift: build failed"; exit 1; }
	$(2)/obj/rpe_scan $$(cat $(2)/chains.args) > $(2)/run.log 2>&1; status=$$?; \
	  grep "^SCAN" $(2)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(2)/run.log; then echo "scan shift: FAIL"; exit 1; fi
endef

check-scan-shift: $(CHECKS_DIR)/scan/cells.v
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan/design)

# Bad inputs
# The clock case adds 200 ps of source latency to clk_mem, which must show as
# cross-ratio skew. It and the cross-ratio case need a database with clock trees
# in CHECK_DEF.
check-bad-clock-skew:
	$(call expect_failure,clock_skew,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/clock_skew.tcl) \
	  RUN_LOG_NAME_STEM=bad_clock_skew CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_CORNERS=slow \
	  CHECK_MODES="func $(abspath tests/cases/checks/clock_mem_late.sdc)",clk_mem.* pairs.*FAIL)

# The second case holds its multicycle path in the file that it sources, as a
# grade's constraints hold every path exception.
check-bad-cross-ratio:
	$(call expect_failure,cross_ratio,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/cross_ratio_report.tcl) \
	  RUN_LOG_NAME_STEM=bad_cross_ratio CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_CORNERS=slow \
	  CHECK_MODES="func $(abspath tests/cases/checks/multicycle_no_reason.sdc)",without a reason)
	$(call expect_failure,cross_ratio_sourced,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/cross_ratio_report.tcl) \
	  RUN_LOG_NAME_STEM=bad_cross_ratio_sourced CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_CORNERS=slow \
	  CHECK_MODES="func $(abspath tests/cases/checks/multicycle_no_reason_900ps.sdc)",multicycle in multicycle_no_reason.sdc at line 4 without a reason)

check-bad-utilization:
	$(call expect_failure,utilization,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/utilization.tcl) \
	  RUN_LOG_NAME_STEM=bad_utilization CHECK_DEF=$(abspath tests/cases/checks/utilization_sparse.def),limits 50 to 52%)

# A gate about 120 um from the four registers that it clocks
check-bad-gate-placement:
	$(call expect_failure,gate_placement,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/gate_placement.tcl) \
	  RUN_LOG_NAME_STEM=bad_gate_placement CHECK_DEF=$(abspath tests/cases/checks/gate_far.def) \
	  GATE_DISTANCE_UM=$(GATE_DISTANCE_UM),u_gate.u_icg is)

# With clk_mem made a plain clock at its mux output, no divider lies in its paths.
check-bad-divided-clocks:
	$(call expect_failure,divided_clocks,$(CHECKS_MAKE) check-divided-clocks CHECK_CORNERS=slow \
	  CHECKS_DIR=$(CHECKS_DIR)/bad/divided DIVIDED_SDC=tests/cases/checks/divided_clock_at_mux.sdc,no u_clkgen.mem_div in the clock path)

# The second report passed at 1.0 GHz and is offered as the 900 ps grade's.
check-bad-cross-ratio-page:
	$(call expect_failure,cross_ratio_page,python3 scripts/cross_ratio_table.py tests/cases/checks/cross_ratio_failed.txt \
	  --run bad --commit none -o $(CHECKS_DIR)/bad/cross_ratio_page.rst,did not end in PASS)
	$(call expect_failure,cross_ratio_page_grade,python3 scripts/cross_ratio_table.py tests/cases/checks/cross_ratio_other_grade.txt \
	  --run bad --commit none --grade 900ps -o $(CHECKS_DIR)/bad/cross_ratio_page_grade.rst,times clk_lnk at 1000 ps$(comma) not at the 900ps grade)

check-bad-vt-share:
	$(call expect_failure,vt_share,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/vt_share.tcl) \
	  RUN_LOG_NAME_STEM=bad_vt_share CHECK_DEF=$(abspath tests/cases/checks/vt_slvt_heavy.def),SLVT share 40.00%)

check-bad-reset-xcheck:
	$(call expect_failure,reset_xcheck,poppy sim -nospecify tests/cases/checks/xcheck_unreset_ack.sv tb/xcheck/rpe_xcheck_tb.sv \
	  --top rpe_xcheck_tb --seed $(CHECK_SEED) --threads $(THREADS),XCHECK unknown tx_ack_valid)

# The gate case's control outputs stay known, so only the gate probe fails it. The
# ack case has no gate at all, which the probe must refuse as well.
CHECKS_BAD_GATES = $(CHECKS_MAKE) check-reset-xcheck CHECKS_XCHECK_CELLS=$(CHECKS_XCHECK_CELLS) \
  CHECKS_MACRO_MODELS= XCHECK_NETLIST= CHECKS_DIR=$(CHECKS_DIR)/bad/$(1) CHECKS_RTL=tests/cases/checks/$(2)

check-bad-gate-xcheck: $(CHECKS_XCHECK_CELLS)/done
	$(call expect_failure,gate_xcheck,$(call CHECKS_BAD_GATES,gate,xcheck_gate_enable.sv),XCHECK unknown gate enable rpe_xcheck_tb.dut.u_gate at)
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/bad/gate_xcheck.log \
	  || { echo "gate_xcheck: a control output of the stand-in was unknown as well"; exit 1; }
	$(call expect_failure,gate_xcheck_none,$(call CHECKS_BAD_GATES,none,xcheck_unreset_ack.sv),XCHECK GATES FAIL: no clock gates found)

check-bad-scan-shift: $(CHECKS_DIR)/scan/cells.v
	$(call expect_failure,scan_shift,$(CHECKS_MAKE) check-scan-shift \
	  SCAN_NETLIST=tests/cases/checks/scan_enable_tied.v CHECKS_DIR=$(CHECKS_DIR)/bad,SCAN chain 5: 2 flops$(comma) [0-9]* bits compared$(comma) [1-9])
	$(call expect_failure,scan_fork,$(SCAN_TRACE) tests/cases/checks/scan_chain_breaks.v,chain 3 forks behind net)
	$(call expect_failure,scan_logic,$(SCAN_TRACE) tests/cases/checks/scan_chain_breaks.v,chain 5 ends behind net .* in logic)
	$(call expect_failure,scan_unknown_cell,$(SCAN_TRACE) tests/cases/checks/scan_chain_breaks.v,chain 6 meets .* no Liberty file describes)

# Slack at the registers of ECO 1, a report for the run records with no limit
ENDPOINTS ?= u_crc.verdict[19]* u_crc.verdict[40]* u_crc.verdict[61]* u_seqchk.ev_crc_err*

.PHONY: endpoint-slack check-bad-endpoint-slack
endpoint-slack:
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/endpoint_slack.tcl) RUN_LOG_NAME_STEM=endpoint_slack \
	  CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_MODES="$(CHECK_MODES)" CHECK_CORNERS="$(CHECK_CORNERS)" ENDPOINTS="$(ENDPOINTS)" \
	  | tee $(CHECKS_DIR)/endpoint_slack.txt

# The link reset's input delay counts from the clock edge, without the register
# near the mean arrival. It needs a database with clock trees in CHECK_DEF.
check-bad-endpoint-slack:
	$(call expect_failure,endpoint_slack,$(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/endpoint_slack.tcl) \
	  RUN_LOG_NAME_STEM=bad_endpoint_slack CHECK_DEF=$(abspath $(CHECK_DEF)) CHECK_CORNERS=slow \
	  CHECK_MODES="shift $(abspath tests/cases/checks/shift_inputs_at_edge.sdc)" ENDPOINTS="u_seqchk.ev_crc_err[0]*",from the clock edge$(comma) not the mean arrival$(comma) on 1 ports: rst_lnk_n)
