# Spare group settings of release 3.0

# The stacked top takes the groups and reach of release 2.1 over its own
# constraints. The region table of release 2.0 describes the strip, so the
# avoided regions and the keep-out come from the stage's own timing of the
# routed 3.0 top.
set spare_flow_sdc [file normalize $flow_dir/../constraints/short/rxbuf_flow.sdc]
set spare_siting {cover}
set spare_reach 30.0

# The cover of release 2.1 (22.5 um) took 27 groups on the routed stack. At
# 21 um it takes the plan's 32 and leaves every register within about 21 um.
set spare_cover_reach 21.0

# Avoided regions
# In release 2.1 a spare flop on a launching register's leaf took 4.8 ps from
# an enable, so every enable within 10 ps of the least is avoided. The stage
# times every regional gate's enable and every lane's cal_enable pin.
set spare_avoid_margin 10.0
set spare_avoid_block_enable cal_enable
set spare_avoid_gates {}
set spare_avoid_enables {}

# Keep-out
# The least margin of the stack lies inside the calendar, not on the lane
# commands. Groups stay off the wires of every path that keeps less than the
# setup uncertainty (25 ps) where another site serves the same registers.
set spare_keep_out {slack 25.0}
