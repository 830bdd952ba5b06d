# Idle power: the idle testbench in Poppy on a netlist, then scripts/power_idle.tcl in openroad

IDLE_NETLIST ?= $(BUILD)/flow/results/asap7/rpe/eco/6_final.v
IDLE_SPEF    ?= $(BUILD)/signoff/full/parasitics/TT.spef
IDLE_SDC     ?= constraints/rpe_func.sdc
IDLE_WORK    ?= $(BUILD)/power-idle
IDLE_SETTLE_NS ?= 500
IDLE_WINDOW_NS ?= 2000

IDLE_TB          := tb/power/rpe_idle_tb.sv
IDLE_SCOPE       := rpe_idle_tb/dut
IDLE_MACRO_MODELS = $(filter models/%,$(BENCH_TB_FILES))
IDLE_VT_DIR      := $(IDLE_WORK)/cells
IDLE_VT_MODELS    = $(subst $(BENCH_VT_DIR),$(IDLE_VT_DIR),$(BENCH_VT_MODELS))

# openroad on the power script; $(1): VCD, $(2): its scope
power_report = POWER_NETLIST=$(abspath $(IDLE_NETLIST)) POWER_SPEF=$(abspath $(IDLE_SPEF)) POWER_SDC=$(abspath $(IDLE_SDC)) \
  POWER_VCD=$(abspath $(1)) POWER_SCOPE=$(2) openroad -no_splash -no_init -threads $(THREADS) -exit scripts/power_idle.tcl

.PHONY: power-idle check-bad-power-idle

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

power-idle: $(IDLE_WORK)/idle.vcd
	@test -r "$(IDLE_SPEF)" || { echo "power-idle: cannot read parasitics '$(IDLE_SPEF)'"; exit 1; }
	$(call power_report,$<,$(IDLE_SCOPE)) > $(IDLE_WORK)/power.log 2>&1 \
	  || { tail -20 $(IDLE_WORK)/power.log; echo "power-idle: FAIL ($(IDLE_WORK)/power.log)"; exit 1; }
	grep "^POWER" $(IDLE_WORK)/power.log

# A scope that names nothing in the VCD leaves every pin unannotated.
check-bad-power-idle: $(IDLE_WORK)/idle.vcd
	$(call expect_failure,power_idle_scope,$(call power_report,$<,rpe_idle_tb/no_such_dut),fraction 0.0000)
