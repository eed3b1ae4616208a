# Spare group settings of release 4.0

# Both levels take the groups and reach of release 2.1 over the grade's
# constraints. Spare flops stay off the leaves of the local gates, which pass
# an edge only when their group loads, where another leaf is within reach.
set lane_local_gates {}
foreach group {read data header raw0 raw1 raw2 raw3 raw4 raw5 raw6 raw7 raw8 raw9 raw10 raw11
    round select sum mantissas write} {
  set unit [expr {[string match {read} $group] || [string match {data} $group] || [string match {header} $group] ?
    "u_expander" : "u_compressor"}]
  lappend lane_local_gates $unit.u_lgate_$group.u_icg
}
for {set entry 0} {$entry < 16} {incr entry} {
  lappend lane_local_gates u_fifo.u_lgate_entry$entry.u_icg
}

if {$design eq "rxbuf_lane_power"} {
  set spare_flow_sdc [file normalize $flow_dir/../constraints/power/rxbuf_lane_flow.sdc]
  set spare_siting {along 6}
  set spare_reach 25.0
  set spare_avoid_gates [concat u_clock_gate.u_icg $lane_local_gates]
  set spare_avoid_enables {u_clock_gate.u_icg/ENA}
  set spare_keep_out {}
} else {
  set spare_flow_sdc [file normalize $flow_dir/../constraints/power/rxbuf_flow.sdc]
  set spare_siting {cover}
  set spare_reach 30.0
  set spare_cover_reach 21.0
  set spare_avoid_margin 10.0
  set spare_avoid_block_enable cal_enable
  set spare_avoid_gates {}
  set spare_avoid_enables {}
  set spare_keep_out {slack 25.0}
}
