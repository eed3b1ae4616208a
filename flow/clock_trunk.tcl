# Core clock trunk

source [file dirname [info script]]/load.tcl

load_checkpoint placed
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $trunk_buffer]

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Add a trunk buffer at x y on a new output net.
proc trunk_buffer {name x y input} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set width [expr {[$buffer_master getWidth] / 2.0 / $::dbu}]
  move_to $inst [expr {$x - $width}] $y
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Find the root net behind the test mux
set port_net [[$block findBTerm core_clk] getNet]
set port_loads [lsort -unique [lmap iterm [$port_net getITerms] {$iterm getInst}]]
if {[llength $port_loads] != 1} {
  error "core_clk should reach only the test mux, it reaches [llength $port_loads] cells"
}
set mux [lindex $port_loads 0]
set root_net ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
puts "core_clk root net [$root_net getName] behind [$mux getName]"

# Find the taps at the lanes' clock pins
set taps {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "core_clk" && [[[$iterm getInst] getMaster] isBlock]} {
    lappend taps [list [lindex [center_of $iterm] 0] [[$iterm getInst] getName]]
  }
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] != 4} {
  error "expected four lanes on the core_clk root, found [llength $taps]"
}
set tap_x [lmap tap $taps {lindex $tap 0}]
set center_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2.0}]
set west_node_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
set east_node_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
set reach [expr {($center_x - $west_node_x) + ($west_node_x - [lindex $tap_x 0])}]
puts [format "Centre node at x %.1f, sub-nodes at %.1f and %.1f, %.1f um of wire to every tap" \
  $center_x $west_node_x $east_node_x $reach]

# Put the test mux at the west end
move_to $mux $root_x $trunk_y

# Run the trunk along the spine to the centre node
set root [trunk_buffer core_clk_root [expr {$root_x + 2.0}] $trunk_y $root_net]
set stages [expr {int(ceil(($center_x - $root_x) / $trunk_segment))}]
set input [output_net $root]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$root_x + ($center_x - $root_x) * $stage / double($stages)}]
  set input [output_net [trunk_buffer core_clk_trunk_$stage $x $trunk_y $input]]
}
set center [trunk_buffer core_clk_center $center_x $trunk_y $input]

# Build the H
set west_node [trunk_buffer core_clk_node_west $west_node_x $trunk_y [output_net $center]]
set east_node [trunk_buffer core_clk_node_east $east_node_x $trunk_y [output_net $center]]
set taps_built {}
foreach x $tap_x index {0 1 2 3} {
  set node [expr {$index < 2 ? $west_node : $east_node}]
  lappend taps_built [trunk_buffer core_clk_tap_$index $x $trunk_y [output_net $node]]
}
set tap_nets [lmap tap $taps_built {output_net $tap}]

# Hand every root load to the nearest tap
# Lanes and bank-group gates sit at their tap. The ungated registers, the calendar's
# among them, hang on a buffer of the trunk's type there, which takes the place of a
# regional gate's stage.
set counts [dict create]
set leaf_nets [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "core_clk_root"} {
    continue
  }
  lassign [center_of $inst] x y
  set best 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $best] - $x)} {
      set best $index
    }
  }
  set tap_net [lindex $tap_nets $best]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect $tap_net
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $tap_net
    move_to $inst [lindex $tap_x $best] [expr {$trunk_y + $row_height * 2}]
  } else {
    if {![dict exists $leaf_nets $best]} {
      set leaf [trunk_buffer core_clk_leaf_$best [lindex $tap_x $best] \
        [expr {$trunk_y + $row_height * 4}] $tap_net]
      dict set leaf_nets $best [output_net $leaf]
    }
    $iterm connect [dict get $leaf_nets $best]
  }
  dict incr counts $best
}
foreach index [lsort [dict keys $counts]] {
  puts "Tap $index drives [dict get $counts $index] clock pins"
}

# Keep the trunk as built
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
check_placement
connect_supplies

# Estimate the insertion at the taps
set_wire_rc -clock -layer $trunk_layer
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
puts "Estimated core_clk insertion at the taps (rise, early:late, ps)"
foreach tap $taps_built {
  foreach iterm [[output_net $tap] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -digits 1 $pin}
    set arrival -
    regexp {\(core_clk \^\) r (\S+)} $text -> arrival
    puts [format "  %-26s %-40s %s" [$tap getName] $pin $arrival]
  }
}

save_checkpoint clock_trunk
