# Placement

source [file dirname [info script]]/load.tcl

load_checkpoint scan_swap
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_setup "global placement"

# Pull register groups back over their groups
# Regions would serve neither placer here: the global placer places a region
# apart from the rest, and legalization moves the other cells out of it. The
# registers outside are moved once to the nearest point inside instead, and
# legalization then only finds them a site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists register_regions]} {
  foreach entry $register_regions {
    lassign $entry pattern x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] low_x low_y high_x high_y
    set members 0
    set moved 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match $pattern [$inst getName]] || [$master getType] ne "CORE"
          || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      incr members
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, $low_x), $high_x - [$master getWidth])}]
      set inside_y [expr {min(max($y, $low_y), $high_y - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr moved
      }
    }
    puts "place: $moved of $members registers of $pattern moved into [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1]"
  }
}

# Stitch the scan chains by location
set db [ord::get_db]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in stripes, west to east and back, starting at the stripe nearest the scan input.
# The last stripe runs towards the scan output, so that a chain does not end at the far end
# of the strip with its whole length to cover in one functional cycle.
proc snake_order {insts start_y end_x} {
  global scan_stripe_height dbu
  set stripe [expr {round($scan_stripe_height * $dbu)}]
  set last_band 0
  set low_x ""
  set high_x ""
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set band [expr {abs($y - $start_y) / $stripe}]
    set last_band [expr {max($last_band, $band)}]
    set low_x [expr {$low_x eq "" ? $x : min($low_x, $x)}]
    set high_x [expr {$high_x eq "" ? $x : max($high_x, $x)}]
  }
  set last_westward [expr {$low_x ne "" && $end_x < ($low_x + $high_x) / 2}]
  set keyed {}
  foreach inst $insts {
    lassign [flop_location $inst] x y
    set band [expr {abs($y - $start_y) / $stripe}]
    set westward [expr {(($last_band - $band) % 2 == 0) == $last_westward}]
    set along [expr {$westward ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Hand the scan output port from its tie cell to a buffer on the chain's last output.
proc drive_scan_out {index from_net near} {
  global block db scan_buffer
  set net [port_net "scan_out\[$index\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        set in_use 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set in_use 1
          }
        }
        if {!$in_use} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[flop_location $near]
  $buffer setPlacementStatus PLACED
}

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

set chain_flops 0
set lockups 0
set stitched [dict create]
foreach chain $scan_chains {
  lassign $chain index clocks
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  lassign [[$scan_in getBBox] yMin] start_y
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set end_x [[$scan_out getBBox] xMin]

  set previous_net [port_net "scan_in\[$index\]"]
  set previous_clock ""
  set length 0
  foreach clock $clocks {
    set insts {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm SI] ne "NULL" && ![dict exists $stitched $inst]} {
        dict set stitched $inst $index
        lappend insts $inst
      }
    }
    foreach inst [snake_order $insts $start_y $end_x] {
      set clock_now [clock_net $inst]
      # Hold the data for half a cycle where the chain crosses to another clock tree.
      if {$previous_clock ne "" && $previous_clock ne $clock && $length > 0} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${index}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
        [$latch findITerm CLK] connect $previous_clock_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        $latch setLocation {*}[flop_location $inst]
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_clock $clock
      set previous_clock_net $clock_now
      set last_flop $inst
      incr length
    }
  }
  if {$length == 0} {
    error "scan chain $index has no flops"
  }
  drive_scan_out $index $previous_net $last_flop
  puts "Scan chain $index: $length flops"
  incr chain_flops $length
}

# Leave no scan flop on its own output
set unstitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq [[$inst findITerm QN] getNet]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  error "$unstitched scan flops are in no chain"
}
puts "Stitched $chain_flops flops into [llength $scan_chains] chains with $lockups lockup latches"

connect_supplies
save_checkpoint place_global

# Repair and legalize
# Every port that switches gets a buffer of its own.
buffer_ports -inputs -outputs

# Buffer the ports that the step above leaves out, the raw resets among them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports && [$bterm getName] ni $buffered_clock_ports} {
    continue
  }
  set others {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      set others {}
      break
    }
    if {![string match BUF* [$master getName]] || [$net getITermCount] > 1} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    continue
  }
  set name [string map {[ \\[ ] \\]} [$net getName]]
  insert_buffer -net $name -buffer_cell $scan_buffer -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers
}
puts "Buffered $port_buffers more ports"

# Keep the port buffers through repair
# Setup repair removes buffers it finds needless, and once took a lane input's
# buffer, which left 107 um of bare wire from the pin to its gate. The nets
# between the ports and their buffers are therefore not touched again. The
# clock ports stay free for the clock tree.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  $net setDoNotTouch 1
  incr held_ports
}
puts "Held the nets of $held_ports ports"
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_setup "placement"
report_design_area

connect_supplies
save_checkpoint placed
write_def $results/placed.def

# Write the placed netlist for the equivalence check
# Taps have no function and no timing view, so they stay out of it.
write_verilog -remove_cells {TAPCELL*} $results/placed.v
