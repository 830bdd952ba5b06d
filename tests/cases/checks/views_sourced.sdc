# Constraints of the small block that still need a helper file
create_clock -name clk_lnk -period 1000 [get_ports clk_lnk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk_lnk] -max 400 [get_ports phy_valid]
set_output_delay {*}[at_mean_arrival clk_lnk] -max 450 [get_ports {q[1]}]
