# Spare cell groups on the placed or final layout

.PHONY: check-spare-cells check-bad-spare-cells

SPARE_CHECK = $(CHECKS_RUN) RUN_SCRIPT=$(abspath scripts/spare_cells.tcl)

# SPARE_USED lists the spares that an ECO has used, one name a line.
SPARE_USED ?=

check-spare-cells:
	$(SPARE_CHECK) RUN_LOG_NAME_STEM=spare_cells CHECK_DEF=$(abspath $(CHECK_DEF)) \
	  SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED)))

# In the faults case group g00 lacks its NOR2 and has an AOI21 input on a
# logic net, group g01's buffer drives a register, and the rows
# far from g01 are beyond reach. The other case holds no spares.
SPARE_FAULTS := $(abspath tests/cases/checks/spare_faults.def)

check-bad-spare-cells:
	$(call expect_failure,spare_cells_mix,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_mix \
	  CHECK_DEF=$(SPARE_FAULTS),group g00 has 0 nor2 of 1)
	$(call expect_failure,spare_cells_tie,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_tie \
	  CHECK_DEF=$(SPARE_FAULTS),spare_g00_aoi21_0/A1 is driven by {u_seqchk._inv_})
	$(call expect_failure,spare_cells_output,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_output \
	  CHECK_DEF=$(SPARE_FAULTS),spare_g01_buf_0/Y is connected to u_seqchk.n_scan)
	$(call expect_failure,spare_cells_reach,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_reach \
	  CHECK_DEF=$(SPARE_FAULTS),row points are beyond 25 um of a complete group)
	$(call expect_failure,spare_cells_unused,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_unused \
	  CHECK_DEF=$(SPARE_FAULTS) SPARE_USED=$(abspath tests/cases/checks/spare_used_unused.txt),spare_g01_inv_0 is listed as used but drives nothing)
	$(call expect_failure,spare_cells_none,$(SPARE_CHECK) RUN_LOG_NAME_STEM=bad_spare_none \
	  CHECK_DEF=$(abspath tests/cases/checks/spare_none.def),no spare_\* cells)
