# Content stamps of the build stages

STAMPS := $(BUILD)/stamps

dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# A stage's result depends on its stamp. The stamp's rule runs every time and
# lists the sha256 of each input file, then the stage's settings, and the list
# is rewritten only when it changes. An unchanged stamp is dated back to 1970,
# because a checkout or a copy can date a result before its stamp.
# A dry run (make -n) runs these rules too. It only dates a changed stamp now
# and takes a missing input as a change, and the stamps after it compare dates
# as well as lists.
# $(1): input files, the previous stage's stamp among them, $(2): settings
define stamp
	+@mkdir -p $(STAMPS)
	+@{ sha256sum $(sort $(1)) $(if $(dry_run),2> /dev/null || true) && echo '$(strip $(2))'; } > $@.next
	+@if $(foreach file,$(filter $(STAMPS)/%,$(1)),[ ! $(file) -nt $@ ] &&) cmp -s $@.next $@; then \
	  touch -d @0 $@; \
	else \
	  $(if $(dry_run),touch $@,mv $@.next $@; echo "stamp $(@F): inputs changed"); \
	fi; \
	rm -f $@.next
endef

# Variables given on make's command line, by name
COMMAND_VARIABLES = $(foreach name,$(.VARIABLES),$(if $(filter command line,$(origin $(name))),$(name)))

# A failed stage is deleted, or its unchanged stamp would accept it next time.
.DELETE_ON_ERROR:

.PHONY: FORCE
