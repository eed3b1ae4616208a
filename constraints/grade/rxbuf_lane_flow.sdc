# Lane constraints for the layout flow, speed grade of release 2.0

# Functional constraints
source [file join [file dirname [info script]] rxbuf_lane_func.sdc]

# Test clocking
# Layout times the shift paths beside the functional ones, so it leaves
# test_mode, scan_en and scan_in free. An ICG whose test enable is held at 1
# passes no edge in the timer, so case analysis here would leave the gated
# flops' shift paths without hold repair. Sign-off's own shift mode holds both
# inputs high.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
create_clock -name scan_clk -period 10000 -add [get_ports {core_clk fe_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The top's root muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk fe_clk ring_clk}

# Test ports
# test_mode is static, but the flow times it like scan_en so that the gates'
# test enables are constrained.
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_edge -add_delay -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -add_delay -min 0 [get_ports {scan_out[*]}]
