# Metal-only change settings of release 2.2

# The change puts grants_held into bit 6 of time_base (0x12). The read data
# bit 6 into the ring node's read_holding[6] becomes
#   read_data[6] | (address == 0x12) & grants_held
#   grants_held = grant input valid | stream busy | entry_valid[0..3]
# from nets of the release 2.1 netlist. The slack figures in the comments are
# setup at SS on the release 2.1 top, read before the cells were chosen
# (scripts/tap_slack.tcl).

# Tapped nets of the release 2.1 netlist
#   _10988_ _10896_ _10949_ _10921_  entry_valid[0..3], the table's muxes (114.9 ps on entry 0)
#   _01918_                         stream active_q, inverted output (87.0 ps)
#   _01919_                         grant input valid_q, inverted output (286.3 ps)
#   _14228_                         core_address == 0x12, the node's decode (227.4 ps)
#   _13265_                         read_data[6], inverted (221.7 ps)
# The grant-state terms take the first gates in group 9, beside the calendar;
# the decode joins at the OAI21, and the late read data bit at the last gate,
# a NAND2 of group 7, 18 um from read_holding. The OAI21's output crosses 50 um
# to group 7, so group 9's BUFx4 drives that wire.

# The register whose input changes
set metal_eco_endpoint {u_ring_node.read_holding[6]$_DFFE_PP_/D}

# New nets
set metal_eco_new_nets {
  grants_held_entries_low_n
  grants_held_entries_high_n
  grants_held_entries
  grants_held_stream_input
  grants_held_read_n
  grants_held_read_n_buffered
  read_data_6_held
}

# Connections: cell, pin, net. A spare cell's input leaves its tie net; the
# one pin of a release 2.1 cell here is the load moved off its old driver.
set metal_eco_connections {
  spare_9_NOR2xp33_0   A   _10988_
  spare_9_NOR2xp33_0   B   _10896_
  spare_9_NOR2xp33_0   Y   grants_held_entries_low_n
  spare_9_NOR2xp33_1   A   _10949_
  spare_9_NOR2xp33_1   B   _10921_
  spare_9_NOR2xp33_1   Y   grants_held_entries_high_n
  spare_9_NAND2xp5_0   A   grants_held_entries_low_n
  spare_9_NAND2xp5_0   B   grants_held_entries_high_n
  spare_9_NAND2xp5_0   Y   grants_held_entries
  spare_9_NAND2xp5_1   A   _01918_
  spare_9_NAND2xp5_1   B   _01919_
  spare_9_NAND2xp5_1   Y   grants_held_stream_input
  spare_9_OAI21xp5_0   A1  grants_held_entries
  spare_9_OAI21xp5_0   A2  grants_held_stream_input
  spare_9_OAI21xp5_0   B   _14228_
  spare_9_OAI21xp5_0   Y   grants_held_read_n
  spare_9_BUFx4_0      A   grants_held_read_n
  spare_9_BUFx4_0      Y   grants_held_read_n_buffered
  spare_7_NAND2xp5_0   A   _13265_
  spare_7_NAND2xp5_0   B   grants_held_read_n_buffered
  spare_7_NAND2xp5_0   Y   read_data_6_held
  _22006_              A3  read_data_6_held
}

# The moved load's old net, left with its driver alone
set metal_eco_released_nets {_14281_}

# Changed nets are routed on these layers, with the vias down to the pins
set metal_eco_layers M2-M7
