# Functional constraints with clk_mem made 200 ps late
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints rpe_func.sdc]

# Every clk_mem sink moves 200 ps later, so each pair between clk_mem and another
# ratio clock must fail the skew limit.
set_clock_latency -source 200 [get_clocks clk_mem]
