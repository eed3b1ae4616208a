# Lane settings, release 4.0

# The lane keeps the 2.1 lane's settings, width and pins, and loses six rows
# with the hold muxes that its local gates replace.
source [file dirname [info script]]/rxbuf_lane.tcl
set flow_sdc [file normalize [file dirname [info script]]/../constraints/power/rxbuf_lane_flow.sdc]
set design_module rxbuf_lane

# floorplan
set die_rows 56

# routing
set route_repair_parasitics global_routing

# local gates
source [file dirname [info script]]/power/local_gates.tcl

# clock tree
# The lane's regional gate drives the first level of its tree itself.
set collapse_gate_roots 1
set regional_gate_master ICGx8DC_ASAP7_75t_SL
set refine_local_gates 0
