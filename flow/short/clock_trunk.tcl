# Core clock trunk, release 3.0

source [file dirname [info script]]/../load.tcl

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

# Add a trunk buffer at x y on a new output net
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

# Find the lanes' pins of a clock, by lane
proc lane_pins {net pin} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq $pin && [[$inst getMaster] isBlock]} {
      regexp {(\d+)$} [$inst getName] -> lane
      lappend pins [list $lane $iterm]
    }
  }
  if {[llength $pins] != 4} {
    error "expected four lanes on the $pin root, found [llength $pins]"
  }
  return [lmap entry [lsort -integer -index 0 $pins] {lindex $entry 1}]
}

# Build a trunk from the west end to the centre node, and a fork into the spines
# Each spine has a node at the centre's x and a tap at each lane's pin. The
# arms differ by about 70 um and are left unmatched: matched, the router
# stretched one tree's short arm and not the other's, and the lanes' three
# clock pins then differ in ways that placement cannot foresee. Each lane's
# pins are matched in stages after the tree instead.
proc build_fork {prefix mux root_net y spine_y lane_iterms} {
  global root_x trunk_segment groups_per_row
  set tap_x [lmap iterm $lane_iterms {lindex [center_of $iterm] 0}]
  set center_x [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
  puts [format "%s: centre node at %.1f %.1f, spine nodes at y %.1f and %.1f, arms of %.1f and %.1f um" \
    $prefix $center_x $y {*}$spine_y [expr {$y - [lindex $spine_y 0]}] [expr {[lindex $spine_y 1] - $y}]]

  move_to $mux $root_x $y
  set root [trunk_buffer ${prefix}_root [expr {$root_x + 2.0}] $y $root_net]
  set stages [expr {int(ceil(($center_x - $root_x) / $trunk_segment))}]
  set input [output_net $root]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {$root_x + ($center_x - $root_x) * $stage / double($stages)}]
    set input [output_net [trunk_buffer ${prefix}_trunk_$stage $x $y $input]]
  }
  set ::center_input($prefix) $input

  set arms {}
  set nodes {}
  foreach side {south north} node_y $spine_y {
    set arm [trunk_buffer ${prefix}_center_$side $center_x $y $input]
    lappend arms $arm
    lappend nodes [trunk_buffer ${prefix}_node_$side $center_x $node_y [output_net $arm]]
  }
  set taps_built {}
  foreach x $tap_x index {0 1 2 3} {
    set row [expr {$index / $groups_per_row}]
    lappend taps_built [trunk_buffer ${prefix}_tap_$index $x [lindex $spine_y $row] \
      [output_net [lindex $nodes $row]]]
  }

  # Route the trunk on the upper layers, the branches alike
  set trunk_nets [list $root_net]
  foreach inst [concat [list $root] $arms $nodes $taps_built] {
    lappend trunk_nets [output_net $inst]
  }
  foreach net $trunk_nets {
    set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
  }
  set_net_routing -match_length 2.0 [get_nets [lmap node $nodes {[output_net $node] getName}]]
  return $taps_built
}

# Build the core_clk fork at the lanes' core_clk pins
lassign [root_net core_clk] mux root_net
set lane_iterms [lane_pins $root_net core_clk]
set taps_built [build_fork core_clk $mux $root_net $trunk_y $spine_trunk_y $lane_iterms]
set tap_nets [lmap tap $taps_built {output_net $tap}]
set tap_points [lmap tap $taps_built {center_of $tap}]

# Return the mean place of the clock pins behind a gate
proc sink_center {gate} {
  set total_x 0.0
  set total_y 0.0
  set count 0
  foreach output [$gate getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [center_of [$iterm getInst]] x y
        set total_x [expr {$total_x + $x}]
        set total_y [expr {$total_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "gate [$gate getName] clocks nothing"
  }
  return [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}

proc nearest {points x y} {
  set best 0
  set best_distance ""
  foreach point $points index [lsearch -all $points *] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Hand every root load to the nearest tap
# Lanes hang on their own tap, and bank-group gates on the tap nearest their
# registers. The ungated registers hang on a buffer of the trunk's type at the
# nearest tap, or at the centre node for the middle band's registers (the
# calendar's among them), which takes the place of a regional gate's stage.
set center_x [lindex [center_of [$block findInst core_clk_center_south]] 0]
set leaf_points [concat $tap_points [list [list $center_x $trunk_y]]]
set counts [dict create]
set leaf_nets [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "core_clk_root"} {
    continue
  }
  set master [$inst getMaster]
  $iterm disconnect
  if {[$master isBlock]} {
    regexp {(\d+)$} [$inst getName] -> best
    $iterm connect [lindex $tap_nets $best]
  } elseif {[string match ICG* [$master getName]]} {
    set best [nearest $tap_points {*}[sink_center $inst]]
    $iterm connect [lindex $tap_nets $best]
    lassign [lindex $tap_points $best] x y
    move_to $inst $x [expr {$y + $row_height * 2}]
  } else {
    set best [nearest $leaf_points {*}[center_of $inst]]
    if {![dict exists $leaf_nets $best]} {
      lassign [lindex $leaf_points $best] x y
      if {$best < 4} {
        set leaf [trunk_buffer core_clk_leaf_$best $x [expr {$y + $row_height * 4}] [lindex $tap_nets $best]]
      } else {
        set leaf [trunk_buffer core_clk_leaf_center $x [expr {$y + $row_height * 2}] $center_input(core_clk)]
      }
      dict set leaf_nets $best [output_net $leaf]
    }
    $iterm connect [dict get $leaf_nets $best]
  }
  dict incr counts $best
}
foreach index [lsort [dict keys $counts]] {
  puts "[expr {$index < 4 ? "Tap $index" : "Centre node"}] drives [dict get $counts $index] clock pins"
}

# Build the fe_clk fork at the lanes' fe_clk pins
# fe_clk reaches only the lanes at this level, so each tap drives one lane.
lassign [root_net fe_clk] fe_mux fe_root_net
set fe_lane_iterms [lane_pins $fe_root_net fe_clk]
set fe_taps_built [build_fork fe_clk $fe_mux $fe_root_net $fe_trunk_y $spine_fe_trunk_y $fe_lane_iterms]
foreach iterm $fe_lane_iterms tap $fe_taps_built {
  $iterm disconnect
  $iterm connect [output_net $tap]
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
# its registers, and the tap's wire to it would add to that branch.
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
puts "Estimated insertion at the taps (rise, early:late, ps)"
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
