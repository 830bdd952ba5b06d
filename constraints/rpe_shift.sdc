# Chemainus-RPE scan test mode, shift and capture (times in ps, loads in fF)

# Clocks
# The tester drives both clock pins at 100 MHz in phase. The test muxes feed clk_lnk
# to the divided trees, so there are no divided clocks in this mode.
create_clock -name clk_lnk -period 10000 [get_ports clk_lnk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# Forwarded clocks
create_generated_clock -name dram_clk -source [get_ports clk_lnk] -divide_by 1 [get_ports dram_clk]
create_generated_clock -name fab_clk -source [get_ports clk_lnk] -divide_by 1 [get_ports fab_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two clock pins come from unrelated sources in function, and capture
# times the ring crossings between them as single-cycle paths. Their hold
# checks carry another 10 ps, which the top may take as skew between the pins.
set_clock_uncertainty -hold 20 -from [get_clocks clk_lnk] -to [get_clocks clk_ring]
set_clock_uncertainty -hold 20 -from [get_clocks clk_ring] -to [get_clocks clk_lnk]

# Mode
# Scan test: the test muxes bypass the dividers and the resets. scan_en is left
# free, as the tester drives it, so that both shift (every flop loads its scan
# input) and capture (every flop loads its D pin, with the dividers bypassed)
# are timed here at 100 MHz, hold included, and scan_en's own transitions are
# timed as an input with the shift budget.
set_case_analysis 1 [get_ports test_mode]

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

# Link clock ports
# Every port gets 30% of the period on each side. Chains start on clk_lnk flops,
# and scan_en reaches flops of every tree.
set link_side [at_mean_arrival clk_lnk]
set link_inputs [get_ports {phy_data[*] phy_ctl[*] phy_valid lnk_sync rst_lnk_n rst_mem_n rst_fab_n dram_ready[*] fab_ready scan_in[*] scan_en}]
set_input_delay {*}$link_side -max 3000 $link_inputs
set_input_delay {*}$link_side -min 0 $link_inputs
set link_outputs [get_ports {tx_ack_valid tx_ack_nak tx_ack_seq[*] tx_tok_hdr[*] tx_tok_dat[*] dram_valid[*] dram_hdr[*] dram_data[*] fab_valid fab_last fab_data[*]}]
set_output_delay {*}$link_side -max 3000 $link_outputs
set_output_delay {*}$link_side -min 0 $link_outputs

# Ring clock ports
# Chains end on clk_ring flops.
set ring_side [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] rst_ring_n}]
set_input_delay {*}$ring_side -max 3000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]
set_output_delay {*}$ring_side -max 3000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs
