# Split of the paths that cross between the top and its lanes
#
# For each group of lane ports (scripts/crossing_groups.tcl), the
# worst setup slack of the paths through them: at the lane, from its inputs
# and to its outputs against its port budgets; at the top, into and out of
# the lanes' pins against the lanes' views. scripts/port_split.py sets them
# against the lane's shares, with the flat block's slack of each group.

source [file dirname [file normalize [info script]]]/routed_session.tcl
source [file dirname [file normalize [info script]]]/crossing_groups.tcl

set title "Crossing paths of $level at $corner, [file tail $mode_sdc], written by scripts/port_split.tcl"
if {$level eq "rxbuf_lane"} {
  write_crossings $::env(SPLIT_OUT) $title {get_ports} {apply {{direction} {
    expr {$direction eq "in" ? "-from" : "-to"}}}}
} else {
  write_crossings $::env(SPLIT_OUT) $title {apply {{patterns} {
    get_pins [lmap pattern $patterns {string cat u_lane*/ $pattern}]}}} {apply {{direction} {
    expr {$direction eq "in" ? "-to" : "-from"}}}}
}
puts "port split: wrote [file tail $::env(SPLIT_OUT)]"
