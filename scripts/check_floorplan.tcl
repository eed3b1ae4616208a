# Floorplan and scan check

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$results/placed.def"}]
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/$design.tcl

# targets
set targets {
  rxbuf_lane {utilization 58.0 top_layer M5 supply_layers {M1 M2 M5} sides {
    fft_* S skip_request S wr_* S rd_* S cal_* S evt_* S core_clk S fe_clk S
    demod_* N ring_in_* W ring_out_* E}}
  rxbuf {utilization 52.0 top_layer M7 supply_layers {M1 M2 M5 M8 M9} sides {
    fft_* S skip_request* S demod_* N grant_* W ring_* W core_clk W fe_clk W
    scan_clk W *_rst_n W test_mode W scan_* W}}
  rxbuf_short {utilization 52.0 utilization_band {50.0 53.0} top_layer M7 supply_layers {M1 M2 M5 M8 M9}
    macro_rows 2 stack {length 400.0 area 102950.0 pin_reach 1.0} sides {
    fft_* S skip_request* S demod_* N grant_* W ring_* W core_clk W fe_clk W
    scan_clk W *_rst_n W test_mode W scan_* W}}
}
set utilization_target [dict get $targets $design utilization]
set utilization_floor [expr {$utilization_target / 1.25}]
set utilization_ceiling $utilization_target
# The stack is held to 51% to 53% once routed. The tree, hold and repair
# buffers come after placement and add about half a point, so placement keeps
# the routed ceiling and may lie one point under the routed floor.
if {[dict exists $targets $design utilization_band]} {
  lassign [dict get $targets $design utilization_band] utilization_floor utilization_ceiling
}
set macro_rows [expr {[dict exists $targets $design macro_rows] ? [dict get $targets $design macro_rows] : 1}]
set channel_limit 12.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
puts "Checking $def"

# Follow a net through repeaters to the lane pin on it
proc lane_pin_of {net} {
  global lane_master
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $lane_master} {
        return $iterm
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} {
          lappend nets $next
        }
      }
    }
  }
  return ""
}

# Sort the instances
set cells {}
set taps {}
set srams {}
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[$master getName] eq $lane_master} {
    lappend lanes $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "all [llength [$block getInsts]] instances placed"
}

# Check the outline
if {[dict exists $targets $design stack]} {
  set stack [dict get $targets $design stack]
  set die [$block getDieArea]
  set length [um [$die dx]]
  set die_area [expr {$length * [um [$die dy]]}]
  if {$length > [dict get $stack length]} {
    fail [format "length %.3f um west to east, over %.1f um" $length [dict get $stack length]]
  } else {
    pass [format "length %.3f um west to east, at most %.1f um" $length [dict get $stack length]]
  }
  if {$die_area > [dict get $stack area]} {
    fail [format "area %.1f um2, over %.1f um2" $die_area [dict get $stack area]]
  } else {
    pass [format "area %.1f um2, at most %.1f um2" $die_area [dict get $stack area]]
  }
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $cells $taps $srams] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach lane $lanes {
  set master [$lane getMaster]
  set core_area [expr {$core_area - [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set message [format "utilization %.1f%% at placement, routed target %.0f%%" $utilization $utilization_target]
if {$utilization > $utilization_ceiling || $utilization < $utilization_floor} {
  fail "$message, allowed [format %.1f $utilization_floor] to $utilization_ceiling"
} else {
  pass $message
}

# Check the pin sides
set die [$block getDieArea]
set wrong_side 0
set sides [dict get $targets $design sides]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set actual [expr {[$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" :
                    [$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" : "inside"}]
  if {$actual ne $expected} {
    if {$wrong_side < 5} {
      puts "     $name is on $actual, should be on $expected"
    }
    incr wrong_side
  }
}
if {$wrong_side > 0} {
  fail "$wrong_side pins on the wrong side"
} else {
  pass "every pin on its side"
}

# Check that each antenna's slice lies under or over its own lane
if {[llength $lanes] > 0} {
  set misplaced 0
  set slices {fft_i 16 fft_q 16 fft_valid 1 fft_sym_start 1 fft_sym_num 4 fft_slot_num 2
              fft_prb_start 1 skip_request 1 demod_data 384}
  foreach lane $lanes {
    regexp {(\d+)$} [$lane getName] -> index
    set box [$lane getBBox]
    foreach {bus width} $slices {
      for {set bit [expr {$index * $width}]} {$bit < ($index + 1) * $width} {incr bit} {
        set pin [$block findBTerm "$bus\[$bit\]"]
        set x [[$pin getBBox] xMin]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          incr misplaced
        }
      }
    }
  }
  if {$misplaced > 0} {
    fail "$misplaced antenna pins outside their lane's span"
  } else {
    pass "every antenna slice within its lane's span"
  }
}

# Check the SRAM pairs and their channels
# Each macro row is paired and its channels measured on its own.
set rows [dict create]
if {[llength $srams] > 0} {
  set wrong_orientation 0
  foreach sram $srams {
    set box [$sram getBBox]
    set orientation [$sram getOrient]
    if {$orientation ni {R0 MY}} {
      puts "     [$sram getName] is turned $orientation"
      incr wrong_orientation
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $orientation [$sram getName] [$box yMax]]
  }
  dict for {row edges} $rows {
    set edges [lsort -integer -index 0 $edges]
    dict set rows $row $edges
    for {set index 0} {$index < [llength $edges]} {incr index 2} {
      lassign [lindex $edges $index] - west_end west_orientation west_name
      lassign [lindex $edges [expr {$index + 1}]] east_start - east_orientation east_name
      if {$west_orientation ne "MY" || $east_orientation ne "R0"} {
        puts "     pair $west_name $east_name is $west_orientation $east_orientation, should be MY R0"
        incr wrong_orientation
      }
    }
  }
  if {$wrong_orientation > 0} {
    fail "$wrong_orientation SRAMs or pairs turned the wrong way"
  } else {
    pass "[llength $srams] SRAMs in facing pairs, pin edges to the logic channel"
  }
  if {$macro_rows == 1} {
    if {[dict size $rows] != 1} {
      fail "SRAMs do not share one row"
    } else {
      pass "SRAMs share one row"
    }
  } elseif {[dict size $rows] != $macro_rows} {
    fail "SRAMs in [dict size $rows] rows, planned $macro_rows"
  } else {
    pass "SRAMs in $macro_rows rows"
  }

  # Measure where an R0 macro's back edge faces an MY macro's back edge
  set open_channels 0
  set wide_channels 0
  dict for {row edges} $rows {
    set row_top [lindex $edges 0 4]
    for {set index 1} {$index < [llength $edges] - 1} {incr index 2} {
      lassign [lindex $edges $index] - x_low
      lassign [lindex $edges [expr {$index + 1}]] x_high
      set width [um [expr {$x_high - $x_low}]]
      if {$width > $channel_limit} {
        puts [format "     plain channel at x %.1f is %.1f um" [um $x_low] $width]
        incr wide_channels
      }
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [[$blockage getBBox] getBox]
        if {![$blockage isSoft] && [$area xMin] <= $x_low && [$area xMax] >= $x_high
            && [$area yMin] <= $row && [$area yMax] >= $row_top} {
          set covered 1
        }
      }
      if {!$covered} {
        puts [format "     plain channel at x %.1f has no placement blockage" [um $x_low]]
        incr open_channels
      }
    }
  }
  if {$wide_channels + $open_channels > 0} {
    fail "$wide_channels plain channels over $channel_limit um, $open_channels without a blockage"
  } else {
    pass "plain channels at most $channel_limit um and blocked"
  }
}

if {[dict exists $targets $design stack]} {
  # Check each SRAM's turn against its bank index
  set wrong_turn 0
  set groups [dict create]
  foreach sram $srams {
    if {![regexp $sram_index_pattern [$sram getName] -> group bank]} {
      fail "cannot tell the group and bank of [$sram getName]"
      continue
    }
    dict lappend groups $group $sram
    set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[$sram getOrient] ne $expected} {
      if {$wrong_turn < 5} {
        puts "     [$sram getName] of bank $bank is [$sram getOrient], should be $expected"
      }
      incr wrong_turn
    }
  }
  if {$wrong_turn > 0} {
    fail "$wrong_turn SRAMs turned against their bank index"
  } else {
    pass "SRAMs of even banks MY, of odd banks R0"
  }

  # Check each lane stands R0 over its own group, below the next macro row
  # The floorplan snaps a lane's origin to the top's M5 tracks, so its x may
  # differ from its group's by up to half a track.
  set row_bottoms [lsort -integer [dict keys $rows]]
  set misplaced_lanes 0
  foreach lane $lanes {
    regexp {(\d+)$} [$lane getName] -> index
    set box [$lane getBBox]
    if {![dict exists $groups $index]} {
      puts "     [$lane getName] has no bank group $index"
      incr misplaced_lanes
      continue
    }
    set group_west [tcl::mathfunc::min {*}[lmap sram [dict get $groups $index] {[$sram getBBox] xMin}]]
    set group_top [tcl::mathfunc::max {*}[lmap sram [dict get $groups $index] {[$sram getBBox] yMax}]]
    set ceiling [[$block getDieArea] yMax]
    foreach bottom $row_bottoms {
      if {$bottom >= $group_top} {
        set ceiling $bottom
        break
      }
    }
    set problems {}
    if {[$lane getOrient] ne "R0"} {
      lappend problems "turned [$lane getOrient]"
    }
    if {abs([$box xMin] - $group_west) > round($lane_track_pitch * $dbu / 2)} {
      lappend problems [format "x %.3f against group x %.3f" [um [$box xMin]] [um $group_west]]
    }
    if {[$box yMin] < $group_top || [$box yMax] > $ceiling} {
      lappend problems [format "y %.3f to %.3f outside %.3f to %.3f" [um [$box yMin]] [um [$box yMax]] \
        [um $group_top] [um $ceiling]]
    }
    if {[llength $problems] > 0} {
      puts "     [$lane getName]: [join $problems {, }]"
      incr misplaced_lanes
    }
  }
  if {$misplaced_lanes > 0 || [llength $lanes] != [dict size $groups]} {
    fail "$misplaced_lanes of [llength $lanes] lanes off their group, [dict size $groups] groups"
  } else {
    pass "[llength $lanes] lanes R0 over their own groups"
  }

  # Check the pin order of the stack
  # A port must stand within reach of its lane pin, traced through the
  # repeaters that placement added. The pin plan moves a pair off an M5 strap
  # pair, whose span with clearance is 0.61 um, so 1 um leaves room for that
  # and for a neighbour's track. Where two lane pins share an x, the lower
  # lane's port must lie west of the upper lane's, and every port of an upper
  # lane must have such a partner.
  set pin_reach [expr {round([dict get $stack pin_reach] * $dbu)}]
  set far 0
  set unmatched 0
  set swapped 0
  set checked 0
  set sharing [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      set side S
    } elseif {[$box yMax] == [$die yMax]} {
      set side N
    } else {
      continue
    }
    incr checked
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set iterm [lane_pin_of $net]
    if {$iterm eq ""} {
      if {$unmatched < 5} {
        puts "     [$bterm getName] reaches no lane pin"
      }
      incr unmatched
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    regexp {(\d+)$} [[$iterm getInst] getName] -> lane_index
    if {abs($port_x - $pin_x) > $pin_reach} {
      if {$far < 5} {
        puts [format "     %s at x %.3f, its lane pin at %.3f" [$bterm getName] [um $port_x] [um $pin_x]]
      }
      incr far
    }
    dict lappend sharing "$side $pin_x" [list $lane_index $port_x [$bterm getName]]
  }
  set shared 0
  set alone 0
  dict for {key members} $sharing {
    if {[llength $members] < 2} {
      lassign [lindex $members 0] lane_index - name
      if {$lane_index >= $groups_per_row} {
        if {$alone < 5} {
          puts "     $name of lane $lane_index shares its x with no lower lane"
        }
        incr alone
      }
      continue
    }
    incr shared
    set members [lsort -integer -index 0 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
      lassign [lindex $members [expr {$index - 1}]] - west_x west_name
      lassign [lindex $members $index] - east_x east_name
      if {$west_x >= $east_x} {
        if {$swapped < 5} {
          puts "     $west_name of the lower lane is not west of $east_name"
        }
        incr swapped
      }
    }
  }
  set reach_um [dict get $stack pin_reach]
  if {$checked == 0 || $unmatched + $far + $swapped + $alone > 0} {
    fail "pin order of $checked N and S ports: $unmatched reach no lane pin, $far over $reach_um um from it,\
 $swapped pairs out of order, $alone upper-lane ports unpaired"
  } else {
    pass "$checked N and S ports within $reach_um um of their lane pins, lower lane west at $shared shared x"
  }
}

# Check that no cell sits in a macro's keep-out
set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $srams {
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $halo && [$box xMin] < [$area xMax] + $halo
        && [$box yMax] > [$area yMin] - $halo && [$box yMin] < [$area yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside an SRAM keep-out of $macro_halo um"
} else {
  pass "no cell inside an SRAM keep-out"
}

# Check the taps
# Every row segment needs a tap at each end, and no point of it may be over the reach from one.
set taps_by_row [dict create]
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend taps_by_row $y $x
}
set reach [expr {round($tap_reach * $dbu)}]
set untapped 0
set segments 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer $xs]
  incr segments
  if {[llength $xs] == 0} {
    incr untapped
    continue
  }
  set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
  for {set index 1} {$index < [llength $xs]} {incr index} {
    lappend gaps [expr {([lindex $xs $index] - [lindex $xs [expr {$index - 1}]]) / 2}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > $reach} {
    incr untapped
  }
}
if {$untapped > 0} {
  fail "$untapped of $segments row segments have points over $tap_reach um from a tap"
} else {
  pass "all $segments row segments within $tap_reach um of a tap"
}

# Check the routing layers
set top_layer [dict get $targets $design top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] - flow_top
if {[[$tech findLayer $flow_top] getRoutingLevel] > $top_level} {
  fail "flow routes signals up to $flow_top, limit $top_layer"
} else {
  pass "flow routes signals up to $flow_top, limit $top_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pins above $top_layer"
} else {
  pass "no signal pin above $top_layer"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 2 * $dbu} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$supply_layers ne [lsort [dict get $targets $design supply_layers]]} {
  fail "supply straps on $supply_layers, planned [dict get $targets $design supply_layers]"
} else {
  pass "supply straps on $supply_layers"
}

# Trace the scan chains
set scan_flops 0
set kept 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[string match $sync_pattern [$inst getName]]
            && [string match DFF* [[$inst getMaster] getName]]} {
    incr kept
  }
}

# Follow a net through buffers to the scan input, lockup latch or scan output it feeds.
proc next_scan_pin {net out_port} {
  set nets [list $net]
  set visited [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        return [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return [list latch $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set chained 0
foreach chain $scan_chains {
  lassign $chain index
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  set out_port "scan_out\[$index\]"
  set length 0
  set ended 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set next [next_scan_pin $net $out_port]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {[dict exists $seen $inst]} {
      break
    }
    dict set seen $inst 1
    if {$kind eq "flop"} {
      if {[string match $sync_pattern [$inst getName]]} {
        fail "scan chain $index runs through synchronizer [$inst getName]"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$length == 0 || !$ended} {
    fail "scan chain $index is not stitched from scan_in\[$index\] to $out_port"
  } else {
    pass "scan chain $index: $length flops from scan_in\[$index\] to $out_port"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "$chained flops in chains, $scan_flops scan flops placed"
} else {
  pass "every scan flop in a chain, $kept synchronizer flops left out"
}

if {$failures > 0} {
  puts "Floorplan check failed: $failures problems"
  exit 1
}
puts "Floorplan check passed"
