# Top settings, release 4.0

# The top keeps the strip's outline, pins, cells, scan, grid and trunk, with
# the 4.0 lane, whose origin and south edge stand where the 2.1 lane's do.
source [file dirname [info script]]/rxbuf.tcl
set flow_sdc [file normalize [file dirname [info script]]/../constraints/grade/rxbuf_flow.sdc]
set design_module rxbuf

# libraries
set block_lefs [list $platform/lef/fakeram7_256x256.lef $results/../rxbuf_lane_power_spare/views/rxbuf_lane.lef]
set block_libs [list $platform/lib/NLDM/fakeram7_256x256.lib \
  $results/../rxbuf_lane_power_spare/views/rxbuf_lane_%corner%.lib]

# local gates
source [file dirname [info script]]/power/local_gates.tcl

# clock tree
# The tree builder works below the trunk as in the strip, and below each
# local gate but the SRAMs', which drive their macro's pin alone.
rename clock_tree_nets strip_tree_nets
proc clock_tree_nets {} {
  set sram [dict create]
  foreach gate [local_gates] {
    if {[regexp $::sram_gate_pattern [$gate getName]]} {
      dict set sram [[output_net $gate] getName] 1
    }
  }
  lmap name [strip_tree_nets] {
    if {[dict exists $sram $name]} continue
    set name
  }
}
set collapse_gate_roots 0
set refine_local_gates 1
