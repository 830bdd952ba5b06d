# Chemainus-RPE functional mode of the 900 ps speed grade (times in ps, loads in fF)
# clk_lnk at 900 ps (1.11 GHz), clk_mem at 1.8 ns and clk_fab at 3.6 ns; every
# other constraint is the 1.0 GHz grade's, read from its file.
set grade_lnk_period 900
source [file join [file dirname [file normalize [info script]]] rpe_func.sdc]
