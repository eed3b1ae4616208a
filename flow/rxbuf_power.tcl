# Top settings, release 4.0

# The top keeps the strip's outline, pins, cells, scan, grid and trunk, with
# the 4.0 lane, whose origin and south edge stand where the 2.1 lane's do.
source [file dirname [info script]]/rxbuf.tcl
set flow_sdc [file normalize [file dirname [info script]]/../constraints/power/rxbuf_flow.sdc]
set design_module rxbuf

# libraries
set block_lefs [list $platform/lef/fakeram7_256x256.lef $results/../rxbuf_lane_power_spare/views/rxbuf_lane.lef]
set block_libs [list $platform/lib/NLDM/fakeram7_256x256.lib \
  $results/../rxbuf_lane_power_spare/views/rxbuf_lane_%corner%.lib]

# routing
set route_repair_parasitics global_routing

# local gates
source [file dirname [info script]]/power/local_gates.tcl

# gate sizes
# Synthesis gives the bank groups' regional gates and their register
# groups' local gates ICGx2 in the regular flavor. Each drives the root of a tree
# that spans its group (the regional gate a net to the local gates and the
# tree builder's root buffers), and its delay and slew count in full in the
# group's gate-to-leaf latency, so they take the trunk's flavor and the
# drive of the lane's regional gate. The SRAM gates keep theirs (above).
set top_regional_gate_master ICGx8DC_ASAP7_75t_L
set top_local_gate_master ICGx5_ASAP7_75t_L
rename size_sram_gates strip_size_sram_gates
proc size_sram_gates {} {
  strip_size_sram_gates
  set db [ord::get_db]
  foreach gate [regional_gates] {
    $gate swapMaster [$db findMaster $::top_regional_gate_master]
  }
  foreach gate [local_gates] {
    if {![regexp $::sram_gate_pattern [$gate getName]]} {
      $gate swapMaster [$db findMaster $::top_local_gate_master]
    }
  }
}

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

# branch matching
# As in the strip, every top branch below a tap is brought to the arrival of
# the lanes' registers with buffers of the trunk's type. A stage's delay
# depends on its load, so each branch takes stages one at a time, measured,
# until its registers lie within half a stage of the target. A bank group's
# stages go in front of its gate, on its clock input, where they would
# otherwise add to the region's gate-to-leaf latency; they delay every leaf
# of the group, so they are matched once the local gates are set (below),
# on all the group's leaves.
proc match_stages {what mean_script insert_script} {
  global branch_stage branch_target
  set stages 0
  while {1} {
    estimate_parasitics -placement
    set mean [uplevel 1 $mean_script]
    if {$stages == 0} {
      set first $mean
    }
    if {$branch_target - $mean <= $branch_stage / 2.0 || $stages >= 8} {
      break
    }
    uplevel 1 $insert_script
    incr stages
  }
  puts [format "  %-36s mean %.1f ps, %d stages added, then %.1f ps" $what $first $stages $mean]
  return $stages
}

proc driver_location {net} {
  set driver [[net_driver $net] getInst]
  set box [$driver getBBox]
  list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

proc balance_clock_branches {} {
  global branch_stage trunk_buffer branch_target
  estimate_parasitics -placement
  set lanes [get_pins u_lane*/core_clk]
  set inside [lane_insertion]
  set branch_target [expr {[mean_arrival $lanes] + $inside}]
  puts [format "Branch target: %.1f ps, lane pins plus %.1f ps inside the lanes" $branch_target $inside]
  set block [ord::get_db_block]
  foreach name [clock_tree_nets] {
    set net [$block findNet $name]
    set pins [register_clock_pins $net]
    if {[llength $pins] == 0 || [catch {late_arrival [lindex $pins 0]}]} {
      continue
    }
    set driver [[net_driver $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      puts [format "  %-36s %4d pins below [$driver getName], set after the local gates" $name [llength $pins]]
      continue
    }
    match_stages "$name ([llength $pins] pins)" {
      mean_arrival [register_clock_pins [[ord::get_db_block] findNet $name]]
    } {
      set driver_cell [get_cells [string map {[ \\[ ] \\]} [[[net_driver $net] getInst] getName]]]
      unset_dont_touch $driver_cell
      set buffer [insert_buffer -net $name -buffer_cell $trunk_buffer -location [driver_location $net] \
        -buffer_name ${name}_match -net_name ${name}_match]
      set_dont_touch $driver_cell
      set_dont_touch $buffer
    }
  }

  # Bring the lanes' fe_clk registers into the same window with stages at the
  # fe_clk root
  set fe_inside [lane_insertion fe_clk]
  set root_net [$block findNet fe_clk_root_clk]
  match_stages "fe_clk (lanes' registers)" {
    expr {[mean_arrival [get_pins u_lane*/fe_clk] fe_clk] + $fe_inside}
  } {
    set driver_cell [get_cells [[[net_driver $root_net] getInst] getName]]
    unset_dont_touch $driver_cell
    set box [[[net_driver $root_net] getInst] getBBox]
    set buffer [insert_buffer -net fe_clk_root_clk -buffer_cell $trunk_buffer \
      -location [list [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name fe_clk_match -net_name fe_clk_match]
    set_dont_touch $driver_cell
    set_dont_touch $buffer
  }

  match_ring_pins

  detailed_placement
}

# local gate finishing
# The tree-walking move (refine_local_gates) shifts a gate's leaves by whole
# buffer stages, so a gate can end a stage early, or late where no earlier
# net lies within its reach. A gate whose leaves come later than the
# region's other leaves is hung on the nearest earlier net of its tree,
# within twice the reach and never on another gate's pads. A gate whose
# leaves come early takes small delay buffers on its clock input, one at a
# time, each kept only where it brings the leaves closer to the region's
# other leaves, and never past the branch target: the bank groups' trees
# arrive after the lanes' registers, and a pad there would only lengthen the
# insertion.
set local_gate_tolerance 8.0
set local_pad_buffer BUFx2_ASAP7_75t_L
set local_pads_max 6

proc undo_pad {clock_pin pad_input} {
  set pad [$pad_input getInst]
  set input_net [$pad_input getNet]
  set pad_net [output_net $pad]
  $clock_pin disconnect
  $clock_pin connect $input_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

proc hang_late_gate {gate late} {
  set clock [gate_clock $gate]
  set clock_pin [$gate findITerm CLK]
  set target [expr {[pin_arrival $clock_pin $clock] - $late}]
  set location [iterm_centre $clock_pin]
  set current [$clock_pin getNet]
  set candidates {}
  foreach net [tree_nets [clock_root_net $clock_pin]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $net eq $current || [string match *_pad_* [[$driver getInst] getName]] ||
        [distance_um [iterm_centre $driver] $location] > 2 * $::local_gate_reach} {
      continue
    }
    set predicted [expr {[pin_arrival $driver $clock] + \
      $::local_wire_ps_per_um * [distance_um [iterm_centre $driver] $location]}]
    if {$predicted < $target} {
      lappend candidates [list [expr {$target - $predicted}] $net]
    }
  }
  set best $current
  set best_late $late
  foreach entry [lrange [lsort -real -index 0 $candidates] 0 3] {
    set net [lindex $entry 1]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set moved [gate_lateness $gate]
    # An early gate can be padded, a late one not
    set cost [expr {$moved > $::local_gate_tolerance ? 1e9 + $moved : abs($moved)}]
    set best_cost [expr {$best_late > $::local_gate_tolerance ? 1e9 + $best_late : abs($best_late)}]
    if {$cost < $best_cost} {
      set best $net
      set best_late $moved
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  return $best_late
}

# A gate's leaves against the reference for its pads: the region's other
# leaves, or the branch target where that comes first
proc pad_lateness {gate} {
  set clock [gate_clock $gate]
  set root [clock_root_net [$gate findITerm CLK]]
  set others [mean_leaf_arrival [tree_leaves_deep $root [$gate getName]] $clock]
  set mine [mean_leaf_arrival [tree_leaves [output_net $gate]] $clock]
  expr {$mine - min($others, $::branch_target)}
}

proc finish_local_gates {} {
  set gates [lsort -integer -decreasing -index 0 [lmap gate [local_gates] {
    list [llength [tree_leaves [output_net $gate]]] $gate
  }]]
  set gates [lmap entry [concat $gates $gates] {lindex $entry 1}]
  foreach gate $gates {
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    estimate_parasitics -placement
    set late [gate_lateness $gate]
    set start $late
    if {$late > $::local_gate_tolerance} {
      set late [hang_late_gate $gate $late]
    }
    set pads 0
    estimate_parasitics -placement
    set early [pad_lateness $gate]
    while {$early < -$::local_gate_tolerance && $pads < $::local_pads_max} {
      set pad_name [string map {. _ / _ [ _ ] _} $name]_pad
      set index 0
      while {[[ord::get_db_block] findInst ${pad_name}_$index] ne "NULL"} {
        incr index
      }
      set pad_input [branch_buffer ${pad_name}_$index $::local_pad_buffer [$clock_pin getNet] [list $clock_pin]]
      estimate_parasitics -placement
      set padded [pad_lateness $gate]
      if {abs($padded) >= abs($early)} {
        undo_pad $clock_pin $pad_input
        break
      }
      set_dont_touch [get_cells ${pad_name}_$index]
      set early $padded
      incr pads
    }
    set late [gate_lateness $gate]
    puts [format "  %-40s %+.1f ps, then %+.1f ps on %s with %d pads" $name $start $late \
      [[$clock_pin getNet] getName] $pads]
  }
}

# Stages in front of each bank group's gate, until the mean of all the
# group's leaves, through its local gates, meets the target
proc match_regional_gates {} {
  global trunk_buffer
  set tree [dict create]
  foreach name [clock_tree_nets] {
    dict set tree $name 1
  }
  foreach gate [regional_gates] {
    set net [output_net $gate]
    if {$net eq "NULL" || ![dict exists $tree [$net getName]]} {
      continue
    }
    set gate_name [$gate getName]
    set name [$net getName]
    match_stages "$name (all leaves below $gate_name)" {
      mean_leaf_arrival [tree_leaves_deep [output_net $gate] ""] core_clk
    } {
      set gate_cell [get_cells [string map {[ \\[ ] \\]} $gate_name]]
      set box [$gate getBBox]
      unset_dont_touch $gate_cell
      set buffer [insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $gate_name]/CLK] \
        -buffer_cell $trunk_buffer -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]] \
        -buffer_name ${name}_match -net_name ${name}_match]
      set_dont_touch $gate_cell
      set_dont_touch $buffer
    }
  }
}

rename refine_local_gates strip_refine_local_gates
proc refine_local_gates {tries} {
  strip_refine_local_gates $tries
  puts "Local gates: late gates hung earlier, early gates padded"
  finish_local_gates
  puts "Bank groups: stages in front of the gates"
  match_regional_gates
}

# shift matching
# In shift scan_clk reaches each lane's three clock pins through the three
# root muxes, and the lane is signed off with one clock on all three. The
# ring_clk tree, built by the tree builder alone, reaches the lanes far
# ahead of core_clk's trunk, and the lane's ring-to-core synchronizers then
# miss hold (about 60 ps at FF in releases 1.0 to 2.2). So each lane's
# ring_clk pin takes stages of the trunk's buffer until it arrives no earlier
# than the lane's core_clk pin at the slow and at the fast corner, both read
# on the built core_clk tree. Rounding up leaves ring_clk up to one stage
# late, which the lane's core-to-ring paths carry: their registers stand
# about 75 ps apart inside the lane, core_clk's behind.
proc corner_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  if {![regexp "\\($clock \\^\\) r \[^:\]+:(\\S+)" $text -> late]} {
    error "no $clock arrival at [get_full_name $pin] at $corner"
  }
  return $late
}

proc match_ring_pins {} {
  global trunk_buffer row_height corners
  set block [ord::get_db_block]
  foreach pin [get_pins u_lane*/ring_clk] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set box [[[$block findInst $lane] findITerm ring_clk] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {[$box yMin] / 1000.0 - 4 * $row_height}]]
    set stages 0
    while {$stages < 12} {
      estimate_parasitics -placement
      set short 0
      set report {}
      foreach corner $corners {
        set core [corner_arrival [get_pins $lane/core_clk] core_clk $corner]
        set ring [corner_arrival $pin ring_clk $corner]
        lappend report [format "%s core %.1f ring %.1f" $corner $core $ring]
        if {$ring < $core} {
          set short 1
        }
      }
      if {!$short} {
        break
      }
      set buffer [insert_buffer -load_pins [get_pins $lane/ring_clk] -buffer_cell $trunk_buffer \
        -location $location -buffer_name ${lane}_ring_clk_match -net_name ${lane}_ring_clk_match]
      set_dont_touch $buffer
      incr stages
    }
    puts [format "  %-24s ring_clk, %d stages: %s" $lane $stages [join $report {, }]]
  }
}
