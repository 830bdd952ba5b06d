# After the floorplan: scan flops, then the macros' ties

source $::env(SCAN_SWAP_TCL)
source [file join [file dirname [file normalize [info script]]] macro_ties.tcl]
