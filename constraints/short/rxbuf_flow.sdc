# Top constraints for the layout flow, release 3.0

# Functional constraints
source [file join [file dirname [info script]] rxbuf_func.sdc]

# Test clocking
# Layout times the shift paths beside the functional ones, so it leaves
# test_mode, scan_en and scan_in free. With test_mode free both clocks pass each
# root mux. An ICG whose test enable is held at 1 passes no edge in the timer,
# so case analysis here would leave the gated flops' shift paths without hold
# repair. Sign-off's own shift mode holds both inputs high.
unset_case_analysis [get_ports {test_mode scan_en scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
# The root muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk fe_clk ring_clk}
# test_mode only changes with the clocks stopped, so its root mux selects carry
# no clock gating check. Left in, the check asks hold repair for a 5 ns delay on
# test_mode.
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux.u_mux u_fe_clock_mux.u_mux u_ring_clock_mux.u_mux}]

# Test ports
# test_mode is static, but the flow times it like scan_en so that the gates'
# test enables are constrained.
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_edge -add_delay -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -add_delay -min 0 [get_ports {scan_out[*]}]

# Functional ports in shift
# Sign-off's shift mode times them on scan_clk like the chains, so hold repair
# sees them here on scan_clk as well as on their functional clocks.
set functional_inputs [get_ports {fft_* grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*] ring_in_*}]
set functional_outputs [get_ports {skip_request[*] grant_ready demod_* ring_out_*}]
set_input_delay {*}$scan_edge -add_delay -max 4000 $functional_inputs
set_input_delay {*}$scan_edge -add_delay -min 0 $functional_inputs
set_output_delay {*}$scan_edge -add_delay -max 4000 $functional_outputs
set_output_delay {*}$scan_edge -add_delay -min 0 $functional_outputs

# Lane views in the flow
# A lane's view leaves the derates of the lane's inside, late data and early
# clock, to the top, which applies none of them to the view's setup checks.
# At 833.3 ps the top's paths into a lane read 14 to 25 ps better against the
# views than in flat timing. The flow takes the lanes' checks 10% late, so
# that the repair sees those paths about as flat timing does. Sign-off's
# constraints carry no such derate.
set_timing_derate -late -cell_check 1.10 [get_cells -filter "ref_name == rxbuf_lane" *]
