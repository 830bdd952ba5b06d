# Chemainus-RPE functional mode (times in ps, loads in fF)

# Speed grade
# Read alone, this file constrains the 1.0 GHz grade. The 900 ps grade's file
# sets grade_lnk_period and reads this one, so the two grades differ in the
# period alone: the divided clocks follow at 2 and 4 times it, each setup
# uncertainty is 3% of its clock's period, and the bounds of one clk_lnk period
# follow it too. The port budgets are absolute times at both grades. The
# variable is cleared once read, so a later read of this file alone is the
# 1.0 GHz grade again.
if {[info exists grade_lnk_period]} {
  set lnk_period $grade_lnk_period
  unset grade_lnk_period
} else {
  set lnk_period 1000
}
set mem_period [expr {2 * $lnk_period}]
set fab_period [expr {4 * $lnk_period}]

# Link clock
create_clock -name clk_lnk -period $lnk_period [get_ports clk_lnk]
set_clock_uncertainty -setup [expr {0.03 * $lnk_period}] [get_clocks clk_lnk]

# Divided clocks
# Both are defined at their divider flops. The flops have only an inverted
# output, and an inverter follows it before the test mux, so each clock is
# inverted at the flop: its rising edges at the mux output then fall on clk_lnk
# rising edges, and every clk_fab rise on a clk_mem rise, as in the logic.
set mem_divider [get_pins u_clkgen.mem_div*/QN]
set fab_divider [get_pins u_clkgen.fab_div*/QN]
create_generated_clock -name clk_mem -source [get_ports clk_lnk] -divide_by 2 -invert $mem_divider
create_generated_clock -name clk_fab -source [get_ports clk_lnk] -divide_by 4 -invert $fab_divider
set_clock_uncertainty -setup [expr {0.03 * $mem_period}] [get_clocks clk_mem]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks clk_fab]

# Forwarded clocks
# The ports carry the mux outputs, which are the flops' outputs inverted, so
# the forwarded clocks are inverted from their masters too and rise with the
# divided sinks.
set mem_mux [get_pins u_clkgen.u_mem_mux.u_mux/Y]
set fab_mux [get_pins u_clkgen.u_fab_mux.u_mux/Y]
create_generated_clock -name dram_clk -source $mem_mux -master_clock clk_mem -divide_by 1 -invert [get_ports dram_clk]
create_generated_clock -name fab_clk -source $fab_mux -master_clock clk_fab -divide_by 1 -invert [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $mem_period}] [get_clocks dram_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]

# Ring clock
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]

set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Functional mode: the test muxes select the dividers and the flops load their D pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so they get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PHY beat and sync pulse
set link_side [at_mean_arrival clk_lnk]
set phy_inputs [get_ports {phy_data[*] phy_ctl[*] phy_valid lnk_sync}]
set_input_delay {*}$link_side -max 400 $phy_inputs
set_input_delay {*}$link_side -min 0 $phy_inputs

# Transmit engine
set tx_outputs [get_ports {tx_ack_valid tx_ack_nak tx_ack_seq[*] tx_tok_hdr[*] tx_tok_dat[*]}]
set_output_delay {*}$link_side -max 450 $tx_outputs
set_output_delay {*}$link_side -min 0 $tx_outputs

# DRAM controller, against the forwarded dram_clk
set dram_side [at_mean_arrival dram_clk]
set_input_delay {*}$dram_side -max 900 [get_ports {dram_ready[*]}]
set_input_delay {*}$dram_side -min 0 [get_ports {dram_ready[*]}]
set dram_outputs [get_ports {dram_valid[*] dram_hdr[*] dram_data[*]}]
set_output_delay {*}$dram_side -max 800 $dram_outputs
set_output_delay {*}$dram_side -min 0 $dram_outputs

# Management fabric, against the forwarded fab_clk
set fab_side [at_mean_arrival fab_clk]
set_input_delay {*}$fab_side -max 2000 [get_ports fab_ready]
set_input_delay {*}$fab_side -min 0 [get_ports fab_ready]
set fab_outputs [get_ports {fab_valid fab_last fab_data[*]}]
set_output_delay {*}$fab_side -max 2000 $fab_outputs
set_output_delay {*}$fab_side -min 0 $fab_outputs

# Register ring
set ring_side [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_side -max 2500 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_side -max 2500 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# Scan ports
# The chains start on clk_lnk flops and end on clk_ring flops. scan_en is held low
# here, so these ports carry no function. The specification gives them a budget
# only in shift, so they take the same 30% of their clock's period here.
set_input_delay {*}$link_side -max [expr {0.3 * $lnk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$link_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$ring_side -max 1500 [get_ports {scan_out[*]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer in this mode. The
# delay is bounded to one clk_lnk period and hold is not checked, since the pin
# changes at any time.
set reset_pins [get_ports {rst_lnk_n rst_mem_n rst_fab_n rst_ring_n}]
set_max_delay $lnk_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Ring crossings
# clk_ring is asynchronous to the ratio clocks. Every path between them passes a
# handshake synchronizer or is data held steady by one, so it is bounded to one
# clk_lnk period from the launching register, and hold is not checked.
set ratio_clocks [get_clocks {clk_lnk clk_mem clk_fab}]
set_max_delay $lnk_period -ignore_clock_latency -from [get_clocks clk_ring] -to $ratio_clocks
set_false_path -hold -from [get_clocks clk_ring] -to $ratio_clocks
set_max_delay $lnk_period -ignore_clock_latency -from $ratio_clocks -to [get_clocks clk_ring]
set_false_path -hold -from $ratio_clocks -to [get_clocks clk_ring]
