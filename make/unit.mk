# Unit bench of the sequence checker and the counters at the edges of the CRC
# counting rule. It compiles without optimization, which builds it in a quarter
# of the time.

UNIT_WORK := $(BUILD)/unit
UNIT_RTL  := rpe_pkg.sv rpe_sync.sv rpe_reg_port.sv rpe_counter.sv rpe_regs.sv rpe_seqchk.sv

# $(1): RTL folder, $(2): work folder
define unit_bench
	rm -rf $(2)
	mkdir -p $(2)
	verilator --binary --timing --assert -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module rpe_eco1_edges_tb --Mdir $(2)/obj -o sim \
	  $(addprefix $(1)/,$(UNIT_RTL)) tb/unit/rpe_eco1_edges_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "UNIT FAIL: build"; exit 1; }
	$(2)/obj/sim +verilator+error+limit+100000 +verilator+quiet > $(2)/run.log 2>&1; status=$$?; \
	  grep -E "^(case|setup|final|UNIT)" $(2)/run.log | grep -v " PASS$$"; tail -n 2 $(2)/run.log; \
	  [ $$status -eq 0 ] && ! grep -q '^%Error' $(2)/run.log && [ "$$(tail -n 1 $(2)/run.log)" = "UNIT PASS" ]
endef

.PHONY: unit unit-gated unit-late-removed check-bad-unit

unit:
	$(call unit_bench,rtl,$(UNIT_WORK)/rtl)

# Bad input: the checker with its count gated by the CRC check again
unit-gated:
	rm -rf $(UNIT_WORK)/gated-src
	mkdir -p $(UNIT_WORK)/gated-src
	cp -r rtl $(UNIT_WORK)/gated-src/
	patch -p1 -s --no-backup-if-mismatch -d $(UNIT_WORK)/gated-src < tests/faults/crc_count_gated.patch
	$(call unit_bench,$(UNIT_WORK)/gated-src/rtl,$(UNIT_WORK)/gated)

# Bad input: the checker judging and counting by the enable of its own cycle,
# as in release 1.3
unit-late-removed:
	rm -rf $(UNIT_WORK)/late-src
	mkdir -p $(UNIT_WORK)/late-src
	cp -r rtl $(UNIT_WORK)/late-src/
	patch -p1 -s --no-backup-if-mismatch -d $(UNIT_WORK)/late-src < tests/faults/crc_check_late_removed.patch
	$(call unit_bench,$(UNIT_WORK)/late-src/rtl,$(UNIT_WORK)/late)

check-bad-unit:
	$(call expect_failure,unit_gated,$(MAKE) --no-print-directory unit-gated,UNIT FAIL)
	$(call expect_failure,unit_late_removed,$(MAKE) --no-print-directory unit-late-removed,UNIT FAIL)
