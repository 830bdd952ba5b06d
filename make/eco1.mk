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
