# Test mode with the link reset's input delay at the clock edge

create_clock -name clk_lnk -period 10000 [get_ports clk_lnk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_case_analysis 1 [get_ports test_mode]

# No reference register, as when the constraints are read ahead of the trees
set_input_delay -clock clk_lnk -max 3000 [get_ports rst_lnk_n]
set_input_delay -clock clk_lnk -min 0 [get_ports rst_lnk_n]
