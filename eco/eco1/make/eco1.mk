# ECO 1: the patched copy of the RTL, the testbench and the macro models

ECO1_SRC := $(BUILD)/eco1/src
ECO1_SOURCES := eco/eco1.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv) $(wildcard models/*.v)

.PHONY: eco1-src

eco1-src: $(ECO1_SRC)/applied

$(STAMPS)/eco1-src: FORCE
	$(call stamp,$(ECO1_SOURCES))

# The frozen sources stay as they are; the patch is applied to a copy.
$(ECO1_SRC)/applied: $(STAMPS)/eco1-src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb models $(ECO1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < eco/eco1.patch
	touch $@

# Unit bench of the checker and the counters at the edges of the new rule. The
# bench drives the verdict itself, gated by the enable as release 1.0.1 did
# when RPE_FROZEN_VERDICT is defined, so on the frozen RTL it must fail. It
# compiles without optimization, which builds it in a quarter of the time.
ECO1_UNIT     := $(BUILD)/eco1/unit
ECO1_UNIT_RTL := rpe_pkg.sv rpe_sync.sv rpe_reg_port.sv rpe_counter.sv rpe_regs.sv rpe_seqchk.sv

# $(1): RTL folder, $(2): work folder, $(3): Verilator options
define eco1_unit
	rm -rf $(2)
	mkdir -p $(2)
	verilator --binary --timing --assert -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" $(3) --top-module rpe_eco1_edges_tb --Mdir $(2)/obj -o sim \
	  $(addprefix $(1)/,$(ECO1_UNIT_RTL)) $(ECO1_SRC)/tb/unit/rpe_eco1_edges_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "UNIT FAIL: build"; exit 1; }
	$(2)/obj/sim +verilator+error+limit+100000 +verilator+quiet > $(2)/run.log 2>&1; status=$$?; \
	  grep -E "^(case|setup|final|UNIT)" $(2)/run.log | grep -v " PASS$$"; tail -n 2 $(2)/run.log; \
	  [ $$status -eq 0 ] && ! grep -q '^%Error' $(2)/run.log && [ "$$(tail -n 1 $(2)/run.log)" = "UNIT PASS" ]
endef

.PHONY: eco1-unit eco1-unit-frozen check-bad-eco1-unit

eco1-unit: eco1-src
	$(call eco1_unit,$(ECO1_SRC)/rtl,$(ECO1_UNIT)/patched,)

eco1-unit-frozen: eco1-src
	$(call eco1_unit,rtl,$(ECO1_UNIT)/frozen,+define+RPE_FROZEN_VERDICT)

check-bad-eco1-unit:
	$(call expect_failure,eco1_unit_frozen,$(MAKE) --no-print-directory eco1-unit-frozen,UNIT FAIL)
