# Small constraints with a generated clock that the top trial cannot carry
create_clock -name clk_lnk -period 1000.0000 [get_ports {clk_lnk}]
create_generated_clock -name clk_mem -source [get_ports {clk_lnk}] -edges {1 3 5} [get_pins {u_clkgen.mem_div/Q}]
