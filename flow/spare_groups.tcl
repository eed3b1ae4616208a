# Spare group settings of release 2.1
#
# A group is a cluster of RVT cells whose inputs are tied low, the flop's
# clock aside, and whose outputs are left open (architecture plan, "Release
# 2.1: spare cells for metal-only changes"). Each instance is named
# spare_<group>_<cell>_<index>, and each group's tie net spare_<group>_tie_lo.

# The cells of one group, by master and count, in the plan's order
set spare_flavor _ASAP7_75t_R
set spare_cells {
  INVx2 2
  NAND2xp5 2
  NOR2xp33 2
  AOI21xp5 1
  OAI21xp5 1
  AOI22xp5 1
  XOR2xp5 1
  BUFx4 1
  SDFHx1 1
  TIELOx1 1
  TIEHIx1 1
}
set spare_flop SDFHx1
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1

# Every cell's centre lies within this distance of its group's centre, so the
# cells of a group lie within about 5 um of each other.
set spare_group_radius 2.5

# Tie nets are routed on these layers alone, with the vias between them and
# down to the pins.
set spare_tie_layers M2-M3

# Each spare flop is clocked from the nearest leaf net of a tree. A leaf below
# the gates named here, or a leaf that clocks a register in the fan-in of an
# enable named here, is taken only where no other leaf has a register within
# spare_clock_reach of the flop. They are the regions with the least enable
# setup slack in the release 2.0 region table (below 65 ps at SS): the lane's
# gate, whose region L3 has 57.4 ps, and the top's bank groups 3 and 1, with
# 61.7 and 63.7 ps. A flop on a leaf of an enable's launching register delays
# that register's clock: on the calendar's leaf, the first spare layout took
# 4.8 ps from L3's enable.
set spare_clock_reach 12.0

# Per level: how the groups are sited, the reach that every register must be
# within, and the avoided gates.
#   along N:  N groups spread evenly along the core's long axis at mid-height
#   cover:    groups sited by query from the placed registers, greedily, each
#             taking the most registers not yet within reach, until all are
if {$design eq "rxbuf_lane"} {
  set spare_siting {along 6}
  set spare_reach 25.0
  set spare_avoid_gates {u_clock_gate.u_icg}
  set spare_avoid_enables {u_clock_gate.u_icg/ENA}
  set spare_keep_out {}
} else {
  set spare_siting {cover}
  set spare_reach 30.0
  set spare_avoid_gates {u_bank_group3.u_gate.u_icg u_bank_group1.u_gate.u_icg}
  set spare_avoid_enables {u_bank_group3.u_gate.u_icg/ENA u_bank_group1.u_gate.u_icg/ENA u_lane3/cal_enable}
  # The calendar's commands to lane 3 have the least margin of the top (flat
  # timing): no group goes on their wires, traced back from the lane's cal_*
  # pins, where another site covers the same registers.
  set spare_keep_out {u_lane3 cal_*}
}
# Candidate centres of the cover are taken on this grid (um). The cover sites
# its groups for a shorter reach than the one required, so that the top gets
# about as many groups as the plan's 32 and no register lies at the edge of
# its group's reach.
set spare_candidate_step 2.5
set spare_cover_reach 22.5
