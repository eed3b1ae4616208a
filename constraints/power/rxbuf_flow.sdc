# Top constraints for the layout flow, release 4.0

# Constraints of the grade
source [file join [file dirname [info script]] .. grade rxbuf_flow.sdc]

# Grant port hold
# The port's delays count from the registers' mean clock arrival. In flat
# timing that mean takes in the lanes' registers, which the grant input
# registers follow by up to 60 ps at FF, and with 20 ps in hand those
# registers missed hold in flat timing at FF by up to 3.9 ps. The layout
# repairs their hold with 30 ps in hand.
set grant_inputs [get_ports {grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*]}]
set_input_delay {*}$core_edge -min -30 $grant_inputs
