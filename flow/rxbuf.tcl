# Top settings

# libraries
# The SRAM has a typical view only, so every corner reads it.
set block_lefs [list $platform/lef/fakeram7_256x256.lef $results/../rxbuf_lane/views/rxbuf_lane.lef]
set block_libs [list $platform/lib/NLDM/fakeram7_256x256.lib \
  $results/../rxbuf_lane/views/rxbuf_lane_%corner%.lib]

# floorplan
set die_sites 13704
set die_rows 515
set groups_x 30.024
set group_pitch 178.038
set sram_width 33.25
set logic_channel 14.04
set pair_width [expr {2 * $sram_width + $logic_channel}]
set pair_gap 8.426
set plain_channel_max 12.0
set macro_y 19.2
set lane_y 118.8
set lane_track_pitch 0.048
set sram_index_pattern {u_bank_group(\d+)\.u_sram(\d+)}

# pins
# A block entry puts each port at the x of the lane pin on its net.
set pin_layer_ns M5
set pin_layer_ew M4
set pin_plan {
  {W 20.0 60.0 {scan_in* scan_out* scan_en test_mode}}
  {W 64.0 100.0 {grant_*}}
  {W 107.0 117.0 {core_clk fe_clk ring_clk scan_clk core_rst_n fe_rst_n ring_rst_n}}
  {W 120.0 136.0 {ring_in_* ring_out_*}}
  {S block - {fft_* skip_request*}}
  {N block - {demod_*}}
}

# power grid
set grid_pin_layer M9
# The M8 straps stay under 0.64 um wide, because the M6 and M7 pads of each
# stack down to the M5 straps are as tall as the strap, and the kit's rules
# cap M6 at 0.64 um across its direction. Twice as many keep the drop.
set grid_straps {
  {M5 0.12 0.072 10.8 2.0 ""}
  {M8 0.544 0.544 6.48 2.0 0.078}
  {M9 1.6 1.2 43.2 4.0 0.114}
}
set lane_cut_pitch 0.078

# scan
set sync_pattern {*sync.*_stage*}
set scan_chains {
  {8 {core_clk}}
  {9 {ring_clk fe_clk}}
}
set scan_stripe_height 10.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.65

# The stream controller's commands and the write announcements pull a bank
# group's registers towards the centre, up to 280 um from their group, and the
# group's gated tree then reaches that far and arrives late everywhere. Each
# group's registers are moved back over their own group and half of each
# channel beside it after global placement.
set register_regions {}
for {set group 0} {$group < 4} {incr group} {
  set west [expr {$groups_x + $group * $group_pitch - 4.0}]
  set east [expr {$groups_x + $group * $group_pitch + 2 * $pair_width + $pair_gap + 4.0}]
  lappend register_regions [list "u_bank_group$group.*" $west 0.0 $east $lane_y]
}

# clock trunk
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layer M7
set trunk_layers M6-M7
set trunk_segment 190.0
set root_x 8.0
set trunk_y 112.05
set fe_trunk_y 108.27

# port buffers
# scan_clk is a clock in shift alone and reaches three root muxes, so it
# gets a buffer of its own.
set buffered_clock_ports {scan_clk}

# clock tree
# The trunk and the H are built by script. The tree builder works only below
# them: the bank groups' gated nets, the ungated leaf buffers at the taps and
# the ring_clk root.
set cts_source clock_trunk
set clock_rc_layer M5
proc clock_tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match core_clk_leaf_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach iterm [[[[ord::get_db_block] findBTerm ring_clk] getNet] getITerms] {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [[$output getNet] getName]
      }
    }
  }
  return $nets
}

# branch matching
# Every top branch below a tap is brought to the arrival of the lanes'
# registers with buffers of the trunk's type. The lane's slow view gives its
# own tree's latency behind the pin (max_clock_tree_path at the sharpest edge),
# which is taken with the late derate.
proc lane_insertion {{clock core_clk}} {
  set view [string map {%corner% ss} [lindex $::block_libs end]]
  set file [open $view]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"$clock\")" $text]
  set path_at [string first {max_clock_tree_path} $text $pin_at]
  if {$pin_at < 0 || $path_at < 0 ||
      ![regexp -start $path_at {cell_rise[^\{]*\{\s*values\("([0-9.]+)} $text -> latency]} {
    error "no $clock clock tree latency in $view"
  }
  return [expr {$latency * $::derate_late}]
}
set branch_stage 22.0

proc late_arrival {pin {clock core_clk}} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene [lindex $::corners 0]] : {}}]
  with_output_to_variable text {report_arrival {*}$scene -digits 1 $pin}
  if {![regexp "\\($clock \\^\\) r \[^:\]+:(\\S+)" $text -> late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $late
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet]]
        }
      }
    } else {
      set name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend pins [get_pins $name]
    }
  }
  return $pins
}

proc mean_arrival {pins {clock core_clk}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $pins]}]
}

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
    puts [format "  %-24s %4d pins, mean %.1f ps, %d stages added" $name [llength $pins] $mean [expr {max($stages, 0)}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set box [$driver getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      set driver_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]]
      unset_dont_touch $driver_cell
      set buffer [insert_buffer -net $name -buffer_cell $trunk_buffer -location $location \
        -buffer_name ${name}_match -net_name ${name}_match]
      set_dont_touch $driver_cell
      set_dont_touch $buffer
    }
  }
  # Bring the lanes' fe_clk registers into the same window with stages at the
  # fe_clk root, so that every core_clk and fe_clk register of the block lies
  # in one window.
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

  detailed_placement
  estimate_parasitics -placement
  puts [format "  %-24s lanes' registers at %.1f ps after matching" fe_clk \
    [expr {[mean_arrival [get_pins u_lane*/fe_clk] fe_clk] + $fe_inside}]]
  foreach name [clock_tree_nets] {
    set pins [register_clock_pins [$block findNet $name]]
    if {[llength $pins] && ![catch {late_arrival [lindex $pins 0]}]} {
      puts [format "  %-24s mean %.1f ps after matching" $name [mean_arrival $pins]]
    }
  }
}
