# ECO 2: the patched copy of the RTL, the testbench and the macro models

ECO2_SRC := $(BUILD)/eco2/src
ECO2_SOURCES := eco/eco2.patch $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.sv) $(wildcard models/*.v)

.PHONY: eco2-src

eco2-src: $(ECO2_SRC)/applied

$(STAMPS)/eco2-src: FORCE
	$(call stamp,$(ECO2_SOURCES))

# The frozen sources stay as they are; the patch is applied to a copy.
$(ECO2_SRC)/applied: $(STAMPS)/eco2-src
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb models $(ECO2_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC) < eco/eco2.patch
	touch $@

# Unit bench of the patched copy, on the patched RTL and on the frozen RTL. The
# frozen RTL judges the packet at a LNK_CTRL write's edge by the new value and
# counts it, so there the bench must fail.
ECO2_UNIT := $(BUILD)/eco2/unit

.PHONY: eco2-unit eco2-unit-frozen check-bad-eco2-unit

eco2-unit: eco2-src
	$(call eco2_unit,$(ECO2_SRC)/rtl,$(ECO2_UNIT)/patched)

eco2-unit-frozen: eco2-src
	$(call eco2_unit,rtl,$(ECO2_UNIT)/frozen)

check-bad-eco2-unit:
	$(call expect_failure,eco2_unit_frozen,$(MAKE) --no-print-directory eco2-unit-frozen,UNIT FAIL)

# $(1): RTL folder, $(2): work folder
define eco2_unit
	rm -rf $(2)
	mkdir -p $(2)
	verilator --binary --timing --assert -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module rpe_eco1_edges_tb --Mdir $(2)/obj -o sim \
	  $(addprefix $(1)/,$(UNIT_RTL)) $(ECO2_SRC)/tb/unit/rpe_eco1_edges_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "UNIT FAIL: build"; exit 1; }
	$(2)/obj/sim +verilator+error+limit+100000 +verilator+quiet > $(2)/run.log 2>&1; status=$$?; \
	  grep -E "^(case|setup|final|UNIT)" $(2)/run.log | grep -v " PASS$$"; tail -n 2 $(2)/run.log; \
	  [ $$status -eq 0 ] && ! grep -q '^%Error' $(2)/run.log && [ "$$(tail -n 1 $(2)/run.log)" = "UNIT PASS" ]
endef
