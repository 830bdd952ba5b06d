# Small resolved constraints for the top trial's timing comparison
create_clock -name clk_lnk -period 1000.0000 [get_ports {clk_lnk}]
set_propagated_clock [get_clocks {clk_lnk}]
set_input_delay 0.0000 -clock [get_clocks {clk_lnk}] -min -add_delay [get_ports {phy_valid}]
set_input_delay 400.0000 -clock [get_clocks {clk_lnk}] -max -add_delay [get_ports {phy_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_lnk}] -min -add_delay [get_ports {tx_ack_nak}]
set_output_delay 450.0000 -clock [get_clocks {clk_lnk}] -max -add_delay [get_ports {tx_ack_nak}]
set_output_delay 0.0000 -clock [get_clocks {clk_lnk}] -min -add_delay [get_ports {tx_ack_valid}]
set_output_delay 450.0000 -clock [get_clocks {clk_lnk}] -max -add_delay [get_ports {tx_ack_valid}]
