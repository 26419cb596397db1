# clocks, at the tester's rate
create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.6 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# design rules
set_max_fanout 8 [current_design]
# 1.0 ns is the SRAM views' default limit, and at the slow corner a flop's setup grows by
# 0.16 to 0.21 ns between 0.52 and 1.26 ns of data slew
set_max_transition 1.0 [current_design]

# test controls
# the tester holds scan_en high while it shifts, so this mode times the chains through the scan muxes
set_case_analysis 1 [get_ports scan_en]
# test_mode is high for the whole test, which bypasses the reset synchronizers and opens the clock gates
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# core_clk ports and scan chains 0 to 7
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {hdr_valid hdr_data[*] ptp_time[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {hdr_ready verdict_valid verdict_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 8.0 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk ports and scan chain 8
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay {*}$ring_outside -max 8.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 8.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# asynchronous resets, anchored at their clock's edge for the bounds below
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
# core_rst_n is asynchronous, and with the synchronizer bypassed it reaches every core register,
# so its wire is bounded by one period of this mode's clocks (20 ns) instead of a clocked check.
# The tester changes it only between shifts. With the functional mode's 6.72 ns the routed
# reset tree missed by 9.8 ns at the slow corner (run route-36).
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
# the test program changes the resets only away from clock edges, so they keep no hold check
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n likewise reaches every ring register with its synchronizer bypassed
set_max_delay 20.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on an asynchronous input, for the same reason as core_rst_n
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# core_clk and ring_clk are asynchronous in this mode too, and no chain crosses between them,
# so the functional crossings keep their bound of one core_clk period
set_max_delay 6.72 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the edges of asynchronous clocks have no fixed relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the request synchronizer and the write data held stable under it, bounded as above
set_max_delay 6.72 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks, as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
