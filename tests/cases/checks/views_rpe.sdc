# Resolved constraints of the small block
create_clock -name clk_lnk -period 1000.0000 [get_ports {clk_lnk}]
create_generated_clock -name q_clk -source [get_ports {clk_lnk}] -divide_by 1 [get_ports {q[0]}]
set_input_delay 400.0000 -clock [get_clocks {clk_lnk}] -max -add_delay [get_ports {phy_valid}]
set_output_delay 450.0000 -clock [get_clocks {clk_lnk}] -max -add_delay [get_ports {q[1]}]
