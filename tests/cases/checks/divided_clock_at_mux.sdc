# Functional constraints with clk_mem made a plain clock at its test mux output
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints rpe_func.sdc]

# The clock then starts at the mux, and no path into or out of clk_mem passes
# the divider flop.
create_clock -name clk_mem -period 2000 [get_pins u_clkgen.u_mem_mux.u_mux/Y]
