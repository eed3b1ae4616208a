# Local gates, release 4.0

# A local gate is a clock gate wrapper named u_lgate_<group> below a regional
# gate, or on the fe_clk tree. It takes the place of one buffer stage, so the
# tree builder builds only the subtree below it, and the gate is then hung on
# the net of its region's tree whose arrival brings its leaves to the region's.
set local_gate_pattern {(^|[./])u_lgate_[a-z_]+[0-9]*\.u_icg$}
set sram_gate_pattern {(^|[./])u_lgate_sram[0-9]+\.u_icg$}
set sram_gate_master ICGx5_ASAP7_75t_R
set local_gate_reach 60.0
set local_wire_ps_per_um 0.1
set local_attach_passes 3

# A gate drives up to local_direct_sinks pins itself. Larger groups are cut
# along x into clusters of local_cluster_size pins, each on a leaf buffer at
# its centre, and more than local_direct_buffers clusters take a middle
# stage. The gate's size follows its load.
set local_direct_sinks 16
set local_cluster_size 24
set local_direct_buffers 12
set local_leaf_buffer BUFx4_ASAP7_75t_L
set local_middle_buffer BUFx8_ASAP7_75t_L
set local_gate_sizes {1 ICGx2_ASAP7_75t_R 4 ICGx3_ASAP7_75t_R 8 ICGx4_ASAP7_75t_R 16 ICGx5_ASAP7_75t_R 1000 ICGx5_ASAP7_75t_R}

# Each region's gates hang on feed buffers of their own, at most
# local_feed_size to a feed, so the regional gate's net keeps a small load.
# The free part of the region, which the tree builder builds, then takes
# delay stages at its root until its leaves meet the gated ones.
set local_feed_size 6
set local_feed_buffer BUFx8_ASAP7_75t_L
set local_delay_buffer BUFx4_ASAP7_75t_L
set local_delay_stages_max 6

proc local_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp $::local_gate_pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins below a net through buffers, with or without the local gates'
proc tree_leaves {net {with_gates 1}} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend leaves {*}[tree_leaves $out $with_gates]
      }
    } elseif {$with_gates || ![regexp $::local_gate_pattern [$inst getName]]} {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Nets of a tree, each with its driver, from the root down through buffers
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      set out [output_net [$iterm getInst]]
      if {$out ne "NULL"} {
        lappend nets {*}[tree_nets $out]
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm clock} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene [lindex $::corners 0]] : {}}]
  set pin [sta_pin $iterm]
  with_output_to_variable text {report_arrival {*}$scene -digits 1 $pin}
  if {![regexp "\\($clock \\^\\) r \[^:\]+:(\\S+)" $text -> late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean_leaf_arrival {iterms clock} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_arrival $iterm $clock]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc gate_clock {inst} {
  expr {[regexp {(^|[./])u_fifo\.} [$inst getName]] ? "fe_clk" : "core_clk"}
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move each gate to the centre of the pins it clocks
proc place_local_gates {} {
  foreach gate [local_gates] {
    set sinks [tree_leaves [output_net $gate]]
    if {[llength $sinks] == 0} {
      error "local gate [$gate getName] clocks nothing"
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [iterm_centre $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    # The trunk stage holds every gate firm; a local gate moves to its group
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  }
}

# Take each gate's clock input off its net before the tree builder runs
proc detach_local_gates {} {
  set detached {}
  foreach gate [local_gates] {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      error "local gate [$gate getName] has no clock"
    }
    lappend detached [list $gate [$net getName]]
    $clock_pin disconnect
  }
  puts "Took [llength $detached] local gates off their trees"
  return $detached
}

proc local_gate_nets {} {
  set nets {}
  foreach gate [local_gates] {
    if {[regexp $::sram_gate_pattern [$gate getName]]} {
      continue
    }
    set net [output_net $gate]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc distance_um {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / 1000.0}
}

# Hang each gate on the net of its region's tree that brings its leaves to
# the mean arrival of the region's other leaves. The gate is first put on the
# tree's root net, where its own latency is measured.
proc attach_local_gates {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry gate root
    [$gate findITerm CLK] connect [$block findNet $root]
  }
  for {set pass 1} {$pass <= $::local_attach_passes} {incr pass} {
    estimate_parasitics -placement
    set moves 0
    foreach entry $detached {
      lassign $entry gate root
      set clock [gate_clock $gate]
      set root_net [$block findNet $root]
      set region_leaves [tree_leaves $root_net 0]
      set gate_leaves [tree_leaves [output_net $gate]]
      set region_mean [mean_leaf_arrival $region_leaves $clock]
      set gate_mean [mean_leaf_arrival $gate_leaves $clock]
      set clock_pin [$gate findITerm CLK]
      set target [expr {[pin_arrival $clock_pin $clock] + $region_mean - $gate_mean}]

      set best ""
      set best_cost 0
      set location [iterm_centre $clock_pin]
      foreach net [tree_nets $root_net] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          continue
        }
        set arrival [expr {[pin_arrival $driver $clock] + \
          $::local_wire_ps_per_um * [distance_um [iterm_centre $driver] $location]}]
        set cost [expr {abs($arrival - $target)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moves
      }
      puts [format "  pass %d %-40s leaves %.1f ps, region %.1f ps, clock target %.1f ps on %s" \
        $pass [$gate getName] $gate_mean $region_mean $target [$best getName]]
    }
    if {$moves == 0} {
      break
    }
  }
}

# Report each gate's leaves against the other leaves of the tree it hangs on
proc clock_root_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc report_local_gates {} {
  estimate_parasitics -placement
  puts "Local gates: leaves' mean arrival against the other leaves below the same gate or port"
  foreach gate [local_gates] {
    set clock [gate_clock $gate]
    set root [clock_root_net [$gate findITerm CLK]]
    set others [tree_leaves_deep $root [$gate getName]]
    set mine [tree_leaves [output_net $gate]]
    set region_mean [mean_leaf_arrival $others $clock]
    set gate_mean [mean_leaf_arrival $mine $clock]
    puts [format "  %-40s %-8s %4d leaves %.1f ps, others %.1f ps, %+.1f ps, clock pin %.1f ps" [$gate getName] $clock \
      [llength $mine] $gate_mean $region_mean [expr {$gate_mean - $region_mean}] [pin_arrival [$gate findITerm CLK] $clock]]
  }
}

# Leaves below a net through buffers and local gates, leaving out one gate's
proc tree_leaves_deep {net skip} {
  set leaves {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend leaves {*}[tree_leaves_deep [output_net $inst] $skip]
    } elseif {[regexp $::local_gate_pattern [$inst getName]]} {
      if {[$inst getName] ne $skip && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves {*}[tree_leaves_deep [output_net $inst] $skip]
      }
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Give each SRAM gate the drive of the macro's clock pin
proc size_sram_gates {} {
  set master [[ord::get_db] findMaster $::sram_gate_master]
  foreach gate [local_gates] {
    if {[regexp $::sram_gate_pattern [$gate getName]]} {
      $gate swapMaster $master
    }
  }
}

# Build the branch below each gate by script: the pins themselves, or leaf
# buffers over clusters of them, with a middle stage for many clusters
proc size_gate {gate loads} {
  foreach {most master} $::local_gate_sizes {
    if {$loads <= $most} {
      $gate swapMaster [[ord::get_db] findMaster $master]
      return $master
    }
  }
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc branch_buffer {name master input loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lassign [centre_of $loads] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc slices {iterms size} {
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_centre $iterm] 0]}]]
  set count [expr {int(ceil([llength $sorted] / double($size)))}]
  set per [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $per} {
    lappend groups [lmap entry [lrange $sorted $first [expr {$first + $per - 1}]] {lindex $entry 0}]
  }
  return $groups
}

proc build_local_branches {} {
  foreach gate [local_gates] {
    if {[regexp $::sram_gate_pattern [$gate getName]]} {
      continue
    }
    set net [output_net $gate]
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set name [string map {. _} [string range [$gate getName] 0 end-6]]
    if {[llength $sinks] <= $::local_direct_sinks} {
      set loads $sinks
      set shape "[llength $sinks] pins"
    } else {
      set leaves {}
      set index 0
      foreach cluster [slices $sinks $::local_cluster_size] {
        lappend leaves [branch_buffer ${name}_leaf_$index $::local_leaf_buffer $net $cluster]
        incr index
      }
      set loads $leaves
      set shape "[llength $leaves] leaf buffers"
      if {[llength $leaves] > $::local_direct_buffers} {
        set middles {}
        set index 0
        foreach cluster [slices $leaves $::local_direct_buffers] {
          lappend middles [branch_buffer ${name}_middle_$index $::local_middle_buffer $net $cluster]
          incr index
        }
        set loads $middles
        append shape " below [llength $middles] middle buffers"
      }
    }
    lassign [centre_of $loads] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set weight [expr {[llength $sinks] <= $::local_direct_sinks ? ([llength $loads] + 3) / 4 : [llength $loads]}]
    puts [format "  %-40s %-18s drives %s" [$gate getName] [size_gate $gate $weight] $shape]
  }
}

# Hang each region's gates on feed buffers, then delay the region's free
# leaves at their root until they meet the gated leaves' mean
proc net_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

proc balance_local_gates {detached} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach entry $detached {
    lassign $entry gate root
    dict lappend roots $root $gate
  }
  dict for {root gates} $roots {
    set root_net [$block findNet $root]
    set clock [gate_clock [lindex $gates 0]]
    set free_loads [lmap iterm [net_loads $root_net] {
      if {[regexp $::local_gate_pattern [[$iterm getInst] getName]]} continue
      set iterm
    }]
    set name [string map {. _ / _ [ _ ] _} $root]

    # Feed buffers along x
    set clock_pins [lmap gate $gates {$gate findITerm CLK}]
    set index 0
    foreach group [slices $clock_pins $::local_feed_size] {
      set block_name local_feed_${name}_$index
      set input [branch_buffer $block_name $::local_feed_buffer $root_net $group]
      incr index
    }
    puts "  region of $root: [llength $gates] gates on $index feeds, free loads at the root:\
      [join [lmap iterm $free_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]"

    # Delay the free part until its leaves meet the gated ones
    for {set stage 0} {$stage <= $::local_delay_stages_max} {incr stage} {
      estimate_parasitics -placement
      set gated {}
      foreach gate $gates {
        lappend gated {*}[tree_leaves [output_net $gate]]
      }
      set gated_mean [mean_leaf_arrival $gated $clock]
      set free_mean [mean_leaf_arrival [tree_leaves $root_net 0] $clock]
      puts [format "    %d delay stages: gated leaves %.1f ps, free leaves %.1f ps" $stage $gated_mean $free_mean]
      if {[info exists ::env(LOCAL_GATE_TRACE)] && $stage == 0} {
        trace_clock_path [lindex $gated 0] $clock
        trace_clock_path [lindex [tree_leaves $root_net 0] 0] $clock
      }
      if {$stage == $::local_delay_stages_max || $gated_mean - $free_mean < 10.0} {
        break
      }
      set free_loads [lmap iterm $free_loads {
        set net [$iterm getNet]
        branch_buffer local_delay_${name}_${stage}_[[$iterm getInst] getName] $::local_delay_buffer $net [list $iterm]
      }]
    }
  }
}

# Print the arrival at each stage from a clock pin up to the clock port
proc trace_clock_path {iterm clock} {
  set lines {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    lappend lines [format "      %8.1f ps  %s/%s (%s) on %s, %d loads" [pin_arrival $iterm $clock] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] \
      [$net getName] [llength [net_loads $net]]]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach name {A CLK} {
      set candidate [[$driver getInst] findITerm $name]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    set iterm $input
  }
  puts [join $lines \n]
}

# Let each regional gate drive the first level of its tree itself. The tree
# builder puts a root buffer below every gate, and below a regional gate the
# local gate's stage then comes on top of the subtree's usual depth; without
# the root buffer the local gate takes the place of that stage.
proc regional_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [regexp $::local_gate_pattern [$inst getName]]} continue
    set inst
  }
}

proc collapse_gate_roots {master} {
  set block [ord::get_db_block]

  # Let the core_clk port drive the loads of its root buffer, which would
  # otherwise stand in series with the top's tap buffer before the lane's
  # gate
  set port [$block findBTerm core_clk]
  if {$port ne "NULL"} {
    set net [$port getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_tree_cell [[lindex $loads 0] getInst]]} {
      set root [[lindex $loads 0] getInst]
      set below [output_net $root]
      set moved [net_loads $below]
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $root
      odb::dbNet_destroy $below
      puts "  core_clk drives the [llength $moved] loads of its root buffer"
    }
  }

  foreach gate [regional_gates] {
    set net [output_net $gate]
    set buffers [lmap iterm [net_loads $net] {
      if {![is_tree_cell [$iterm getInst]]} continue
      $iterm getInst
    }]
    set moved 0
    foreach root $buffers {
      set below [output_net $root]
      foreach iterm [net_loads $below] {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      odb::dbInst_destroy $root
      odb::dbNet_destroy $below
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    puts "  [$gate getName] drives the $moved loads of its [llength $buffers] first buffers, as $master"
  }
}

# Hang each SRAM gate beside the nearest leaf buffer of its region's tree,
# on that buffer's input, so the macro's pin arrives with the registers
proc attach_sram_gates {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry gate root
    set best ""
    set best_distance 0
    set location [iterm_centre [$gate findITerm CLK]]
    foreach net [tree_nets [$block findNet $root]] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} {
        continue
      }
      set drives_registers 0
      foreach iterm [net_loads $net] {
        if {![is_tree_cell [$iterm getInst]] && ![regexp $::local_gate_pattern [[$iterm getInst] getName]]} {
          set drives_registers 1
          break
        }
      }
      if {!$drives_registers} {
        continue
      }
      set distance [distance_um [iterm_centre $driver] $location]
      if {$best eq "" || $distance < $best_distance} {
        set best [[[$driver getInst] findITerm A] getNet]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf buffer below $root for [$gate getName]"
    }
    [$gate findITerm CLK] connect $best
    puts [format "  %-40s on %s, %.1f um from its leaf" [$gate getName] [$best getName] $best_distance]
  }
}

# Move each local gate up or down its region's tree until its leaves arrive
# with the region's other leaves. A gate's delay exceeds a buffer's, and a
# separate tree below it adds its own depth, so a gate hung at the leaves'
# level brings its leaves late.
proc gate_lateness {gate} {
  set clock [gate_clock $gate]
  set root [clock_root_net [$gate findITerm CLK]]
  set others [tree_leaves_deep $root [$gate getName]]
  set mine [tree_leaves [output_net $gate]]
  expr {[mean_leaf_arrival $mine $clock] - [mean_leaf_arrival $others $clock]}
}

# Try the nets whose arrival best matches one gate at a time, measure each
# move and keep it only where the gate's leaves come closer to the others'
proc refine_local_gates {tries} {
  # Large groups first, since their leaves move the other gates' reference,
  # and a second round for the moves the first made
  set gates [lsort -integer -decreasing -index 0 [lmap gate [local_gates] {
    list [llength [tree_leaves [output_net $gate]]] $gate
  }]]
  set gates [lmap entry [concat $gates $gates] {lindex $entry 1}]
  foreach gate $gates {
    set name [$gate getName]
    set clock [gate_clock $gate]
    set clock_pin [$gate findITerm CLK]
    estimate_parasitics -placement
    set late [gate_lateness $gate]
    set start $late
    set tried [dict create [[$clock_pin getNet] getName] 1]
    for {set try 1} {$try <= $tries && abs($late) > 5.0} {incr try} {
      set target [expr {[pin_arrival $clock_pin $clock] - $late}]
      set location [iterm_centre $clock_pin]
      set candidate ""
      set candidate_cost 0
      foreach net [tree_nets [clock_root_net $clock_pin]] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [dict exists $tried [$net getName]] ||
            [distance_um [iterm_centre $driver] $location] > $::local_gate_reach} {
          continue
        }
        set cost [expr {abs([pin_arrival $driver $clock] + \
          $::local_wire_ps_per_um * [distance_um [iterm_centre $driver] $location] - $target)}]
        if {$candidate eq "" || $cost < $candidate_cost} {
          set candidate $net
          set candidate_cost $cost
        }
      }
      if {$candidate eq ""} {
        break
      }
      dict set tried [$candidate getName] 1
      set previous [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $candidate
      estimate_parasitics -placement
      set moved [gate_lateness $gate]
      if {abs($moved) < abs($late)} {
        set late $moved
      } else {
        $clock_pin disconnect
        $clock_pin connect $previous
      }
    }
    puts [format "  %-40s %+.1f ps, then %+.1f ps on %s" $name $start $late [[$clock_pin getNet] getName]]
  }
}
