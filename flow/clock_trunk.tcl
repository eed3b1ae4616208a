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

# Find the root net behind a clock's test mux
proc root_net {port} {
  global block
  set port_net [[$block findBTerm $port] getNet]
  set port_loads [lsort -unique [lmap iterm [$port_net getITerms] {$iterm getInst}]]
  if {[llength $port_loads] != 1} {
    error "$port should reach only its test mux, it reaches [llength $port_loads] cells"
  }
  set mux [lindex $port_loads 0]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  puts "$port root net [$net getName] behind [$mux getName]"
  return [list $mux $net]
}

# Find the lanes' pins of a clock, west to east
proc lane_pins {net pin} {
  set taps {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isBlock]} {
      lappend taps [list [lindex [center_of $iterm] 0] $iterm]
    }
  }
  if {[llength $taps] != 4} {
    error "expected four lanes on the $pin root, found [llength $taps]"
  }
  return [lsort -real -index 0 $taps]
}

# Build a trunk from the west end to the centre node and an H to four taps
# Every tap is the same number of trunk buffers and the same length of wire
# from the centre node, so the branches match at every corner.
proc build_h {prefix mux root_net y tap_x} {
  global root_x trunk_segment
  set center_x [expr {([lindex $tap_x 1] + [lindex $tap_x 2]) / 2.0}]
  set west_node_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
  set east_node_x [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
  set reach [expr {($center_x - $west_node_x) + ($west_node_x - [lindex $tap_x 0])}]
  puts [format "%s: centre node at x %.1f, sub-nodes at %.1f and %.1f, %.1f um of wire to every tap" \
    $prefix $center_x $west_node_x $east_node_x $reach]

  move_to $mux $root_x $y
  set root [trunk_buffer ${prefix}_root [expr {$root_x + 2.0}] $y $root_net]
  set stages [expr {int(ceil(($center_x - $root_x) / $trunk_segment))}]
  set input [output_net $root]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {$root_x + ($center_x - $root_x) * $stage / double($stages)}]
    set input [output_net [trunk_buffer ${prefix}_trunk_$stage $x $y $input]]
  }
  set center [trunk_buffer ${prefix}_center $center_x $y $input]

  set west_node [trunk_buffer ${prefix}_node_west $west_node_x $y [output_net $center]]
  set east_node [trunk_buffer ${prefix}_node_east $east_node_x $y [output_net $center]]
  set taps_built {}
  foreach x $tap_x index {0 1 2 3} {
    set node [expr {$index < 2 ? $west_node : $east_node}]
    lappend taps_built [trunk_buffer ${prefix}_tap_$index $x $y [output_net $node]]
  }

  # Route the trunk on the upper layers, and the four branches alike
  set trunk_nets [list $root_net]
  foreach inst [concat [list $root $center $west_node $east_node] $taps_built] {
    lappend trunk_nets [output_net $inst]
  }
  foreach net $trunk_nets {
    set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
  }
  set_net_routing -match_length 2.0 [get_nets [lmap node [list $west_node $east_node] {[output_net $node] getName}]]
  return $taps_built
}

# Build the core_clk H at the lanes' core_clk pins
lassign [root_net core_clk] mux root_net
set taps [lane_pins $root_net core_clk]
set tap_x [lmap tap $taps {lindex $tap 0}]
set taps_built [build_h core_clk $mux $root_net $trunk_y $tap_x]
set tap_nets [lmap tap $taps_built {output_net $tap}]

# Return the mean x of the clock pins behind a gate
proc sink_center_x {gate} {
  set total 0.0
  set count 0
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set total [expr {$total + [lindex [center_of [$iterm getInst]] 0]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "gate [$gate getName] clocks nothing"
  }
  return [expr {$total / $count}]
}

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
  # Take a gate to the tap of the registers it clocks, wherever the placer left it.
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set x [sink_center_x $inst]
  }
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

# Build the fe_clk H at the lanes' fe_clk pins
# fe_clk reaches only the lanes at this level, so each tap drives one lane.
lassign [root_net fe_clk] fe_mux fe_root_net
set fe_taps [lane_pins $fe_root_net fe_clk]
set fe_taps_built [build_h fe_clk $fe_mux $fe_root_net $fe_trunk_y [lmap tap $fe_taps {lindex $tap 0}]]
foreach tap $fe_taps index {0 1 2 3} {
  set iterm [lindex $tap 1]
  $iterm disconnect
  $iterm connect [output_net [lindex $fe_taps_built $index]]
}

# Keep the trunk as built
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]] || [string match fe_clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
check_placement
connect_supplies

# Hold the trunk, the root muxes and the cells at the taps in place
# Later legalization and the tree builder would otherwise pull a gate towards
# its registers, and the tap's wire to it would add up to 60 ps to that branch.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match core_clk_* $name] || [string match fe_clk_* $name] ||
      [string match ICG* [[$inst getMaster] getName]] || $inst eq $mux || $inst eq $fe_mux} {
    $inst setPlacementStatus FIRM
  }
}

# Estimate the insertion at the taps
set_wire_rc -clock -layer $trunk_layer
set_propagated_clock [get_clocks {core_clk fe_clk}]
estimate_parasitics -placement
puts "Estimated core_clk insertion at the taps (rise, early:late, ps)"
foreach tap [concat $taps_built $fe_taps_built] {
  foreach iterm [[output_net $tap] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable text {report_arrival -digits 1 $pin}
    set arrival -
    regexp {\((?:core|fe)_clk \^\) r (\S+)} $text -> arrival
    puts [format "  %-26s %-40s %s" [$tap getName] $pin $arrival]
  }
}

save_checkpoint clock_trunk
