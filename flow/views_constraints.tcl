# Resolved constraints of one mode, from the final database at the one corner in CORNERS

source [file join [file dirname [file normalize [info script]]] views_session.tcl]

# The port budgets are fixed here against this layout's clock arrival, so the
# written file needs neither the helper that the SDC sources nor the tree flag.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_RESOLVED_SDC)
