# Clock tree, release 4.0

source [file dirname [info script]]/../load.tcl

load_checkpoint $cts_source
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# Put each local gate beside the pins it clocks
# The SRAM gates come off their trees until the registers' tree is built.
place_local_gates
size_sram_gates
detailed_placement
set sram_gates [lmap gate [local_gates] {
  if {![regexp $sram_gate_pattern [$gate getName]]} continue
  set gate
}]
set detached {}
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  lappend detached [list $gate [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# Build the trees through the regional and local gates
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {[llength [info procs clock_tree_nets]]} {
  set tree_nets [clock_tree_nets]
  puts "Building trees below [llength $tree_nets] nets: $tree_nets"
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# Take the root buffers out below the regional gates
if {$collapse_gate_roots} {
  puts "Regional gates"
  collapse_gate_roots $regional_gate_master
}

# Match the branches below the taps
if {[llength [info procs balance_clock_branches]]} {
  if {[catch {balance_clock_branches} message]} {
    puts $::errorInfo
    error $message
  }
}

# Hang the SRAM gates on their groups' trees, then move every local gate
# along its region's tree to the arrival of the region's other leaves
if {[llength $detached]} {
  puts "SRAM gates"
  attach_sram_gates $detached
}
if {$refine_local_gates} {
  puts "Local gates along their regions' trees"
  refine_local_gates 6
}
detailed_placement

# Time the ports against the built tree
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_local_gates
report_setup "clock tree, before repair"

# Repair setup, then hold at the fast corner
# Keep the tree as built: the repair would otherwise skew it for slack.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew -digits 1
report_local_gates
report_setup "clock tree"
report_hold "clock tree"
report_design_area

save_checkpoint cts
