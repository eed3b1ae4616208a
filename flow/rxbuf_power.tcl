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
# the lanes' registers with buffers of the trunk's type. Below a bank group's
# gate those stages would add to the region's gate-to-leaf latency and come
# off its enable slack, so they go in front of the gate, on its clock input.
proc balance_clock_branches {} {
  global branch_stage trunk_buffer
  estimate_parasitics -placement
  set lanes [get_pins u_lane*/core_clk]
  set inside [lane_insertion]
  set target [expr {[mean_arrival $lanes] + $inside}]
  puts [format "Branch target: %.1f ps, lane pins plus %.1f ps inside the lanes" $target $inside]
  set block [ord::get_db_block]
  foreach name [clock_tree_nets] {
    set net [$block findNet $name]
    set pins [register_clock_pins $net]
    if {[llength $pins] == 0 || [catch {late_arrival [lindex $pins 0]}]} {
      continue
    }
    set mean [mean_arrival $pins]
    set stages [expr {int(round(($target - $mean) / $branch_stage))}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate [string match ICG* [[$driver getMaster] getName]]
    puts [format "  %-24s %4d pins, mean %.1f ps, %d stages added%s" $name [llength $pins] $mean \
      [expr {max($stages, 0)}] [expr {$gate && $stages > 0 ? " in front of [$driver getName]" : ""}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      if {!$gate} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      }
      set box [$driver getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      set driver_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]]
      unset_dont_touch $driver_cell
      if {$gate} {
        set buffer [insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} [$driver getName]]/CLK] \
          -buffer_cell $trunk_buffer -location $location -buffer_name ${name}_match -net_name ${name}_match]
      } else {
        set buffer [insert_buffer -net $name -buffer_cell $trunk_buffer -location $location \
          -buffer_name ${name}_match -net_name ${name}_match]
      }
      set_dont_touch $driver_cell
      set_dont_touch $buffer
    }
  }

  # Bring the lanes' fe_clk registers into the same window with stages at the
  # fe_clk root
  set fe_inside [lane_insertion fe_clk]
  set fe_mean [expr {[mean_arrival [get_pins u_lane*/fe_clk] fe_clk] + $fe_inside}]
  set stages [expr {int(round(($target - $fe_mean) / $branch_stage))}]
  puts [format "  %-24s lanes' registers at %.1f ps, %d stages added" fe_clk $fe_mean [expr {max($stages, 0)}]]
  set root_net [$block findNet fe_clk_root_clk]
  for {set stage 0} {$stage < $stages} {incr stage} {
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMin] / 1000.0}]]
    set driver_cell [get_cells [$driver getName]]
    unset_dont_touch $driver_cell
    set buffer [insert_buffer -net fe_clk_root_clk -buffer_cell $trunk_buffer -location $location \
      -buffer_name fe_clk_match -net_name fe_clk_match]
    set_dont_touch $driver_cell
    set_dont_touch $buffer
  }

  match_ring_pins

  detailed_placement
  estimate_parasitics -placement
  foreach name [clock_tree_nets] {
    set pins [register_clock_pins [$block findNet $name]]
    if {[llength $pins] && ![catch {late_arrival [lindex $pins 0]}]} {
      puts [format "  %-24s mean %.1f ps after matching" $name [mean_arrival $pins]]
    }
  }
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
