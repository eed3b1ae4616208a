# Lane constraints for the layout flow, release 4.0

# Functional and test constraints of the grade
source [file join [file dirname [info script]] .. grade rxbuf_lane_flow.sdc]

# Data ports in shift
# Sign-off's shift mode times every port against scan_clk with no external
# delay at the fast end, so the flow does too, and hold is repaired on the
# lane's input paths as sign-off sees them (cal_next_capture to the skip
# request's synchronizer missed by 2.1 ps at FF without it).
set shift_inputs [get_ports {cal_* rd_* fft_* ring_in_*}]
set shift_outputs [get_ports {demod_* wr_* evt_* skip_request ring_out_*}]
set_input_delay {*}$scan_edge -add_delay -max 5000 $shift_inputs
# The layout's estimate of a routed input path ran 3 ps short of sign-off's
# (rd_pair0_data[61] to read_word[61], hold at FF), so the inputs' hold is
# repaired with 10 ps in hand.
set_input_delay {*}$scan_edge -add_delay -min -10 $shift_inputs
set_output_delay {*}$scan_edge -add_delay -max 5000 $shift_outputs
set_output_delay {*}$scan_edge -add_delay -min 0 $shift_outputs

# Synchronizers in shift
# At the top the lane's three clock pins come from three trees that part at
# the root muxes, so on-chip variation opens about 30 ps between them at FF
# that the lane's one scan_clk cannot see (flat timing in shift missed by
# 36.5 ps at the FIFO's read pointer synchronizer). Hold into every
# synchronizer's stages, data and asynchronous reset, is repaired with 60 ps
# in hand.
set sync_stages [get_pins -hierarchical {*sync.first_stage*/D *sync.first_stage*/RESETN *sync.second_stage*/RESETN}]
set_min_delay 60 -from [get_clocks scan_clk] -to $sync_stages
