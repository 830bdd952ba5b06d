# Functional constraints with a multicycle path that gives no reason
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints rpe_func.sdc]

set_multicycle_path -setup 2 -from [get_clocks clk_mem] -to [get_clocks clk_fab]
