# Floorplan, release 4.0

source [file dirname [info script]]/../load.tcl

read_libraries
read_verilog $results/synth.v
link_design $design_module
read_constraints

# Size the die in whole rows and sites
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um, %d rows, %.1f um2" $die_width $die_height $die_rows [expr {$die_width * $die_height}]]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place the SRAMs
set block [ord::get_db_block]
set srams [instances_of $sram_master]
foreach name $srams {
  if {![regexp $sram_index_pattern $name -> group bank]} {
    error "cannot tell the group and bank of $name"
  }
  set pair [expr {$bank / 2}]
  set pair_x [expr {$groups_x + $group_pitch * $group + $pair * ($pair_width + $pair_gap)}]
  if {$bank % 2 == 0} {
    set x $pair_x
    set orientation MY
  } else {
    set x [expr {$pair_x + $sram_width + $logic_channel}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
puts "Placed [llength $srams] SRAMs"

# Place the lanes above their groups, north edge on the strip's line
set lanes [instances_of $lane_master]
foreach name $lanes {
  regexp {(\d+)$} $name -> index
  set x [expr {$groups_x + $group_pitch * $index}]
  set x [expr {round($x / $lane_track_pitch) * $lane_track_pitch}]
  place_macro -macro_name $name -location [list $x $lane_y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}
puts "Placed [llength $lanes] lanes"

# Block the plain channels
# A channel is plain where an R0 macro's back edge faces an MY macro's back edge.
set dbu [$block getDbUnitsPerMicron]
set backs {}
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend backs [list [$box xMax] east [$box yMin] [$box yMax]]
  } else {
    lappend backs [list [$box xMin] west [$box yMin] [$box yMax]]
  }
}
set backs [lsort -integer -index 0 $backs]
set plain_channels 0
for {set i 0} {$i < [llength $backs] - 1} {incr i} {
  lassign [lindex $backs $i] x_west side_west y_low y_high
  lassign [lindex $backs [expr {$i + 1}]] x_east side_east
  if {$side_west ne "east" || $side_east ne "west"} {
    continue
  }
  set width [expr {($x_east - $x_west) / double($dbu)}]
  if {$width > $plain_channel_max} {
    error [format "plain channel at x %.2f is %.2f um wide" [expr {$x_west / double($dbu)}] $width]
  }
  create_blockage -region [list [expr {$x_west / double($dbu)}] \
    [expr {$y_low / double($dbu) - $macro_halo}] [expr {$x_east / double($dbu)}] \
    [expr {$y_high / double($dbu) + $macro_halo}]]
  incr plain_channels
}
puts "Blocked $plain_channels plain channels"

# Place the pins
source $flow_dir/pins.tcl

save_checkpoint floorplan
