# Top constraints, functional mode, release 3.0

# Core clock period
# The configuration gives core_clk's period in ps as CORE_PERIOD_PS, a mode
# variable of its sign-off configuration that the layout reads too (release
# 3.0 runs at the speed grade's 833.3). The setup uncertainty is 3% of it, to 0.01 ps, and each crossing
# into or out of core_clk is bounded by one period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: the configuration gives core_clk's period"
}
set core_period $::env(CORE_PERIOD_PS)
set core_setup_uncertainty [format %.2f [expr {0.03 * $core_period}]]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk -period 4069.1 [get_ports fe_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 122.1 [get_clocks fe_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fe_clk ring_clk}]

# Test ports
# Functional operation holds test_mode and scan_en low. The root muxes then pass
# core_clk, fe_clk and ring_clk, and no clock gate is opened by its test enable.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Shift data is ignored while scan_en is low, and the tester holds scan_in low.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# Reference edges
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fe_edge [at_mean_arrival fe_clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan outputs
# In functional operation the chains' last flops still drive scan_out, though
# nothing samples it. Each port is timed against the clock of its chain's last
# flop, with 100 ps outside: lane chains 2a end on a ring_clk flop and 2a+1 on
# an fe_clk flop, top chain 8 on a core_clk flop and chain 9 on a ring_clk flop.
set_output_delay {*}$ring_edge -max 100 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[9]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[9]}]
set_output_delay {*}$fe_edge -max 100 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]
set_output_delay {*}$fe_edge -min 0 [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7]}]
set_output_delay {*}$core_edge -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[8]}]

# FFT input and skip request
set_input_delay {*}$fe_edge -max 1800 [get_ports fft_*]
set_input_delay {*}$fe_edge -min 0 [get_ports fft_*]
set_output_delay {*}$fe_edge -max 1600 [get_ports {skip_request[*]}]
set_output_delay {*}$fe_edge -min 0 [get_ports {skip_request[*]}]

# Grant port
set grant_inputs [get_ports {grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*]}]
set_input_delay {*}$core_edge -max 420 $grant_inputs
set_input_delay {*}$core_edge -min 0 $grant_inputs
set_output_delay {*}$core_edge -max 420 [get_ports grant_ready]
set_output_delay {*}$core_edge -min 0 [get_ports grant_ready]

# Read port
set_output_delay {*}$core_edge -max 380 [get_ports demod_*]
set_output_delay {*}$core_edge -min 0 [get_ports demod_*]

# Register ring
set_input_delay {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Resets
# The raw resets are asynchronous. From the west end they reach the top's own
# synchronizers and every lane, up to about 400 um away in the stack, where the
# lane bounds its own 300 ps. Two nanoseconds cover both and keep a release
# within about two core cycles across the block.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]
# The lanes' timing views check their raw reset pins against the lane clocks,
# and a check is only timed from a clocked start, so each reset is launched
# from its own clock. The maximum delay above still bounds it.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$fe_edge 0 [get_ports fe_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
# A raw reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# Clock crossings
# The calendar's next-capture level enters each lane's skip request synchronizer
# on fe_clk. One core_clk period keeps it within a cycle of the calendar.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
# The top ring node's request toggles, its held address and data, and the ring
# side's view of the core release cross from ring_clk to core_clk. One core_clk
# period lets the held words settle before the toggle leaves its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle, the held read value and the core reset that clears the
# ring side's synchronizer cross from core_clk to ring_clk. One core_clk period
# is ample at the ring's pace.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
