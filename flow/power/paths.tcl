# Path classes, release 4.0

source [file dirname [info script]]/../load.tcl

# Time the ports against the built tree once there is one
set stage $::env(PATHS_STAGE)
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
load_checkpoint $stage
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
if {$stage in {placed clock_trunk cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "global_route"} {
  # Route again, since the database keeps no global routes
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  error "paths: stage $stage is neither placed nor global_route"
}

# Name each class by the pins its paths run through
set classes [list \
  "pair words into the lanes"  [list -to [get_pins {u_lane*/rd_pair0_data[*] u_lane*/rd_pair1_data[*]}]] \
  "write announcement"         [list -from [get_pins {u_lane*/wr_announce_* u_lane*/wr_valid}]] \
  "write words"                [list -from [get_pins {u_lane*/wr_data[*] u_lane*/wr_bank[*] u_lane*/wr_row[*]}]] \
  "read port"                  [list -through [get_pins {u_lane*/demod_*}]] \
  "regional enables"           [list -to [get_pins -hierarchical u_bank_group*.u_gate.u_icg/ENA]] \
  "local enables"              [list -to [get_pins -hierarchical u_bank_group*.u_lgate_*.u_icg/ENA]] \
  "calendar commands"          [list -to [get_pins {u_lane*/cal_*}]] \
  "grant path"                 [list -from [get_ports {grant_valid grant_slot[*] grant_slot_offset[*] grant_start_symbol[*] grant_length[*] grant_prb_start[*] grant_prb_count[*]}]] \
  "all paths"                  {} \
]

# Write the worst setup slack of each class
set file [open $results/paths_$stage.tsv w]
puts $file "# Worst setup slack by path class at $stage, SS, flow constraints, written by flow/power/paths.tcl"
puts $file "class\tslack_ps\tendpoint"
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    error "paths: no path in class $name"
  }
  set path [lindex $paths 0]
  set slack [format %.1f [get_property $path slack]]
  set end [get_full_name [get_property $path endpoint]]
  puts $file "$name\t$slack\t$end"
  puts [format "paths: %-28s %7s ps at %s" $name $slack $end]
}
close $file
