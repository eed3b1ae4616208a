# Top constraints for the layout flow, release 4.0

# Constraints of the grade
source [file join [file dirname [info script]] .. grade rxbuf_flow.sdc]

# Grant port hold
# The port's delays count from the registers' mean clock arrival. In flat
# timing that mean takes in the lanes' registers and stood later than the
# top's own, and the grant input registers missed hold at FF by 6.5 ps, so
# the layout repairs their hold with 20 ps in hand.
set grant_inputs [get_ports {grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*]}]
set_input_delay {*}$core_edge -min -20 $grant_inputs
