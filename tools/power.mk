# Idle power: the idle testbench in Poppy on a netlist, then scripts/power_idle.tcl
# in openroad, at each speed grade (GRADES and GRADE in tools/checks.mk)

IDLE_NETLIST ?= $(BUILD)/flow/results/asap7/rpe/eco/6_final.v
IDLE_SPEF    ?= $(BUILD)/signoff/full/parasitics/TT.spef
IDLE_SDC     ?= $(GRADE_SDC)
IDLE_PREFIX  ?= power-idle
IDLE_WORK    ?= $(BUILD)/$(IDLE_PREFIX)$(call grade_suffix,$(GRADE),_)
IDLE_SETTLE_NS ?= 500
IDLE_WINDOW_NS ?= 2000

# Grade figures
# The macros' allowance is the sign-off's figure of the grade, at full rate.
IDLE_LIMITS     := signoff/rpe$(call grade_suffix,$(GRADE),_).limits.toml
IDLE_MACRO_MW   ?= $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(IDLE_LIMITS)", "rb"))["power"]["macro_mw"]["fakeregfile_128x64"])' 2> /dev/null)
IDLE_HALF_CYCLE := $(shell awk 'BEGIN { printf "%g", $(GRADE:ps=) / 2000 }')

IDLE_TB_SOURCE   := tb/power/rpe_idle_tb.sv
IDLE_TB          := $(IDLE_WORK)/rpe_idle_tb_$(GRADE).sv
IDLE_SCOPE       := rpe_idle_tb/dut
IDLE_MACRO_MODELS = $(filter models/%,$(BENCH_TB_FILES))
IDLE_VT_DIR      := $(IDLE_WORK)/cells
IDLE_VT_MODELS    = $(subst $(BENCH_VT_DIR),$(IDLE_VT_DIR),$(BENCH_VT_MODELS))

# openroad on the power script; $(1): VCD, $(2): its scope
power_report = POWER_NETLIST=$(abspath $(IDLE_NETLIST)) POWER_SPEF=$(abspath $(IDLE_SPEF)) POWER_SDC=$(abspath $(IDLE_SDC)) \
  POWER_VCD=$(abspath $(1)) POWER_SCOPE=$(2) POWER_MACRO_MW=$(IDLE_MACRO_MW) \
  openroad -no_splash -no_init -threads $(THREADS) -exit scripts/power_idle.tcl

.PHONY: power-idle power-idle-grade check-bad-power-idle

# Every grade, each in its own folder
power-idle:
	@failed=""; \
	for grade in $(GRADES); do \
	  echo "== power-idle at $$grade"; \
	  $(MAKE) --no-print-directory power-idle-grade GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "power-idle failed at:$$failed"; exit 1; fi

# The testbench runs clk_lnk at 1.0 GHz. Each grade compiles a copy with the
# grade's half cycle, and the copy fails where that line is not found.
$(IDLE_TB): $(IDLE_TB_SOURCE)
	@mkdir -p $(@D)
	@test -n "$(IDLE_HALF_CYCLE)" || { echo "power-idle: no half cycle for grade '$(GRADE)'"; exit 1; }
	sed 's/^\([[:space:]]*always #\)0\.5\( clk_lnk = ~clk_lnk;\)/\1$(IDLE_HALF_CYCLE)\2/' $< > $@.part
	@grep -q "^[[:space:]]*always #$(IDLE_HALF_CYCLE) clk_lnk = ~clk_lnk;" $@.part \
	  || { rm -f $@.part; echo "power-idle: $< has no clk_lnk half cycle of 0.5 ns to set"; exit 1; }
	mv $@.part $@

# The kit models its cells at R only, so the L and SL cells get renamed copies,
# as for the gate-level bench runs.
$(IDLE_VT_DIR)/done: $(BENCH_R_MODELS)
	@mkdir -p $(IDLE_VT_DIR)
	@for vt in L SL; do \
	  for file in $(BENCH_R_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(IDLE_VT_DIR)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/") || exit 1; \
	  done; \
	done
	@touch $@

$(IDLE_WORK)/idle.vcd: $(IDLE_NETLIST) $(IDLE_TB) $(IDLE_VT_DIR)/done
	@test -n "$(BENCH_CELLS)" || { echo "power-idle: no kit cell models under FLOW_HOME"; exit 1; }
	poppy sim $(BENCH_CELLS) $(addprefix -v ,$(IDLE_VT_MODELS)) -v $(BENCH_CELL_DIR)/empty.v -nospecify \
	  $(IDLE_MACRO_MODELS) $(abspath $(IDLE_NETLIST)) $(IDLE_TB) --top rpe_idle_tb --seed 1 --threads $(THREADS) \
	  +vcd=$(abspath $@).part +settle_ns=$(IDLE_SETTLE_NS) +window_ns=$(IDLE_WINDOW_NS) > $(IDLE_WORK)/sim.log 2>&1 \
	  || { tail -20 $(IDLE_WORK)/sim.log; echo "power-idle: simulation failed ($(IDLE_WORK)/sim.log)"; exit 1; }
	grep -q "^IDLE window" $(IDLE_WORK)/sim.log || { echo "power-idle: the testbench did not finish its window"; exit 1; }
	mv $@.part $@

power-idle-grade: $(IDLE_WORK)/idle.vcd
	@test -r "$(IDLE_SPEF)" || { echo "power-idle: cannot read parasitics '$(IDLE_SPEF)'"; exit 1; }
	@test -n "$(IDLE_MACRO_MW)" || { echo "power-idle: no macro allowance in $(IDLE_LIMITS)"; exit 1; }
	$(call power_report,$<,$(IDLE_SCOPE)) > $(IDLE_WORK)/power.log 2>&1 \
	  || { tail -20 $(IDLE_WORK)/power.log; echo "power-idle: FAIL ($(IDLE_WORK)/power.log)"; exit 1; }
	grep "^POWER" $(IDLE_WORK)/power.log

# A scope that names nothing in the VCD leaves every pin unannotated. A
# testbench without the clock line cannot be set to a grade.
check-bad-power-idle: $(IDLE_WORK)/idle.vcd
	$(call expect_failure,power_idle_scope,$(call power_report,$<,rpe_idle_tb/no_such_dut),fraction 0.0000)
	$(call expect_failure,power_idle_clock,$(MAKE) --no-print-directory power-idle-grade GRADE=900ps \
	  IDLE_WORK=$(CHECKS_DIR)/bad/power_idle IDLE_TB_SOURCE=tests/cases/checks/idle_tb_clock_moved.sv,has no clk_lnk half cycle of 0.5 ns to set)
