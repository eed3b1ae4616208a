# Lane constraints, scan shift

# Clock
# In shift the top's root muxes put scan_clk on all three clock pins of the lane.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fe_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test ports
# Shifting holds test_mode and scan_en high, so the lane's gate is open through
# its test enable.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds the resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference edge
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan chains
# Each lane chain runs straight between top ports and the lane, so the lane
# takes the top's 4 ns each way plus up to 1 ns of route from the west end.
set_input_delay {*}$scan_edge -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Functional ports
# They are held while shifting and timed on scan_clk like the chains.
set functional_inputs [get_ports {fft_* ring_in_* cal_* rd_*}]
set functional_outputs [get_ports {skip_request demod_* ring_out_* evt_* wr_*}]
set_input_delay {*}$scan_edge -max 5000 $functional_inputs
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set_output_delay {*}$scan_edge -max 5000 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs
