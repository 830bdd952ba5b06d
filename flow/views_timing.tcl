# Timing model of the final database, for one mode and the one corner in CORNERS

# One corner per session
# With both corners loaded, the fast model takes values of the slow corner
# (clk_lnk's minimum period, for one).
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "timing models are written with one corner loaded, not '$corner'"
}

# Libraries, design and parasitics
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DATABASE)
read_spef -corner $corner $::env(VIEW_SPEF)

# Constraints
# Port budgets count from the registers' mean clock arrival, which the SDC
# reads only once the trees are marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Model
set library [file rootname [file tail $::env(VIEW_LIBERTY)]]
write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)
