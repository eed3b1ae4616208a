# Top constraints, scan shift

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test ports
# Shifting holds test_mode and scan_en high: every root mux passes scan_clk and
# every clock gate is open through its test enable.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds the resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own derate is doubled.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference edge
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chains with 4 ns of the 10 ns period each way.
set_input_delay {*}$scan_edge -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester holds them while it shifts. They are timed on scan_clk like the
# chains.
set functional_inputs [get_ports {fft_* grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*] ring_in_*}]
set functional_outputs [get_ports {skip_request[*] grant_ready demod_* ring_out_*}]
set_input_delay {*}$scan_edge -max 4000 $functional_inputs
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set_output_delay {*}$scan_edge -max 4000 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs
