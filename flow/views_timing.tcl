# Timing model of the final database, for one mode and the one corner in CORNERS

source [file join [file dirname [file normalize [info script]]] views_session.tcl]

# Constraints
# Port budgets count from the registers' mean clock arrival, which the SDC
# reads only once the trees are marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)
