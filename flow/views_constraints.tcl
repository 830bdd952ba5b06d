# Resolved constraints of one mode, from the final database at the one corner in CORNERS

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "constraints are resolved with one corner loaded, not '$corner'"
}

# Libraries, design and parasitics
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DATABASE)
read_spef -corner $corner $::env(VIEW_SPEF)

# The port budgets are fixed here against this layout's clock arrival, so the
# written file needs neither the helper that the SDC sources nor the tree flag.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_RESOLVED_SDC)
