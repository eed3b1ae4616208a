# Top settings, release 3.0

# The stack keeps the strip's cells, scan, grid and tree settings, and
# changes its outline, rows, pins and trunk.
source [file dirname [info script]]/rxbuf.tcl
set flow_sdc [file normalize [file dirname [info script]]/../constraints/short/rxbuf_flow.sdc]

# libraries
# The four lanes are the release 2.1 lane as laid out.
set block_lefs [list $platform/lef/fakeram7_256x256.lef $results/../rxbuf_lane_spare/views/rxbuf_lane.lef]
set block_libs [list $platform/lib/NLDM/fakeram7_256x256.lib \
  $results/../rxbuf_lane_spare/views/rxbuf_lane_%corner%.lib]

# floorplan
# Two macro rows, each with two bank groups and their lanes above them. The
# bands from south to north: south band 19.2, lower macro row 84, lower spine
# 15.6, lower lanes 16.74, middle band 11.1, upper macro row 84, upper spine
# 15.6, upper lanes 16.74 and north band 4.86 um. A lane's origin must lie
# on both the row grid (0.27 um) and the M4 and M5 track pitch (0.048 um),
# so the rows of lanes stand a multiple of 2.16 um apart.
set die_sites 7110
set die_rows 992
set macro_rows {19.2 146.64}
set lane_rows {118.8 246.24}
set groups_per_row 2

# pins
# Lanes 0 and 2, and 1 and 3, stand at the same x, so a block entry puts the
# two ports whose lane pins share an x side by side, lower lane to the west.
set pin_pair_offset 0.048
set pin_plan {
  {W 20.0 60.0 {scan_in* scan_out* scan_en test_mode}}
  {W 95.0 133.0 {grant_*}}
  {W 135.5 146.5 {core_clk fe_clk ring_clk scan_clk core_rst_n fe_rst_n ring_rst_n}}
  {W 150.0 166.0 {ring_in_* ring_out_*}}
  {S block - {fft_* skip_request*}}
  {N block - {demod_*}}
}

# placement
# Each bank group's registers are held over their own group and spine, the
# upper groups' from the middle band up.
set register_regions {}
for {set group 0} {$group < 4} {incr group} {
  set column [expr {$group % $groups_per_row}]
  set row [expr {$group / $groups_per_row}]
  set west [expr {$groups_x + $column * $group_pitch - 4.0}]
  set east [expr {$groups_x + $column * $group_pitch + 2 * $pair_width + $pair_gap + 4.0}]
  set south [expr {$row == 0 ? 0.0 : [lindex $lane_rows 0] + 16.74}]
  lappend register_regions [list "u_bank_group$group.*" $west $south $east [lindex $lane_rows $row]]
}

# clock trunk
# Both trunks run from the west end along the middle band to the centre node
# and fork there into the spines, where each tap stands at its lane's pin.
set trunk_y 140.94
set fe_trunk_y 138.24
set spine_trunk_y {112.05 239.49}
set spine_fe_trunk_y {108.27 235.71}

# branch matching
# In shift all three root muxes pass scan_clk, and the lane is signed off in
# shift with one clock on its three clock pins. The top therefore brings each
# lane's fe_clk and ring_clk pins to the arrival of its core_clk pin, where
# the strip matched fe_clk to the lanes' registers: inside the lane
# core_clk's tree is longer than fe_clk's, and the strip's match left fe_clk
# 56 ps behind core_clk at the lane pins at FF, which broke hold on the
# lane's own core-to-fe synchronizers in flat timing of shift. ring_clk,
# built by the tree builder alone, reached the lanes about 120 ps early.
# Both are asynchronous to core_clk in functional use, and their ports are
# timed from the registers' mean arrival.
# The placement estimate reads the lanes' fe_clk pins 7 ps ahead of their
# core_clk pins at SS, the routed layout 31 ps ahead at FF (short-layout-5),
# because core_clk's trunk carries the gates and leaves that fe_clk's does
# not. Two stages at the fe_clk root (about 12 ps each at FF) close the gap.
set fe_pin_stages 2

# The ring port registers hold ring_out against the registers' mean arrival,
# which in flat timing of shift takes in the lanes' later registers: stages
# at the ring_clk root, ahead of each lane's own match, keep their hold there
# (2.3 ps short with none, short-layout-6, and 0.5 ps short with one,
# short-layout-9).
set ring_root_stages 2

# Each lane's ring_clk pin is brought to at least its core_clk pin plus this
# bias, the part of core_clk's arrival at the lane pins that the placement
# estimate misses (about 25 ps at FF on the routed layouts, as for fe_clk).
# A pin left short of it by half a stage missed hold by 2.0 ps on the lane's
# ring-to-core synchronizers in flat timing of shift (short-layout-8).
set lane_pin_bias 25.0

proc match_lane_pins {clock} {
  global branch_stage trunk_buffer row_height lane_pin_bias
  set block [ord::get_db_block]
  foreach pin [get_pins u_lane*/$clock] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    set target [expr {[late_arrival [get_pins $lane/core_clk]] + $lane_pin_bias}]
    set start [late_arrival $pin $clock]
    set box [[[$block findInst $lane] findITerm $clock] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {[$box yMin] / 1000.0 - 4 * $row_height}]]
    set stages 0
    while {$stages < 8 && [late_arrival $pin $clock] < $target} {
      set buffer [insert_buffer -load_pins [get_pins $lane/$clock] -buffer_cell $trunk_buffer \
        -location $location -buffer_name ${lane}_${clock}_match -net_name ${lane}_${clock}_match]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr stages
    }
    puts [format "  %-24s %s from %.1f to %.1f ps, target %.1f ps, %d stages added" $clock \
      $lane $start [late_arrival $pin $clock] $target $stages]
  }
}

proc balance_clock_branches {} {
  global branch_stage trunk_buffer
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set lanes [get_pins u_lane*/core_clk]
  set inside [lane_insertion]
  set target [expr {[mean_arrival $lanes] + $inside}]
  puts [format "Branch target: %.1f ps, lane pins plus %.1f ps inside the lanes" $target $inside]

  # Bring every top branch below a tap to the lanes' registers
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

  # Bring the lanes' fe_clk pins to their core_clk pins with stages at the
  # fe_clk root, and each lane's ring_clk pin with stages at the pin
  for {set stage 0} {$stage < $::fe_pin_stages} {incr stage} {
    foreach iterm [[$block findNet fe_clk_root_clk] getITerms] {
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
  set mux [$block findInst u_ring_clock_mux.u_mux]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set ring_root [[$iterm getNet] getName]
    }
  }
  for {set stage 0} {$stage < $::ring_root_stages} {incr stage} {
    foreach iterm [[$block findNet $ring_root] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMin] / 1000.0}]]
    set driver_cell [get_cells [$driver getName]]
    unset_dont_touch $driver_cell
    set buffer [insert_buffer -net $ring_root -buffer_cell $trunk_buffer -location $location \
      -buffer_name ring_clk_match -net_name ring_clk_match]
    set_dont_touch $driver_cell
    set_dont_touch $buffer
  }
  match_lane_pins ring_clk

  detailed_placement
  estimate_parasitics -placement
  foreach pin [get_pins u_lane*/core_clk] {
    set lane [get_full_name [get_cells -of_objects $pin]]
    puts [format "  %-24s core_clk %.1f ps, fe_clk %.1f ps, ring_clk %.1f ps after matching" $lane \
      [late_arrival $pin] [late_arrival [get_pins $lane/fe_clk] fe_clk] [late_arrival [get_pins $lane/ring_clk] ring_clk]]
  }
  foreach name [clock_tree_nets] {
    set pins [register_clock_pins [$block findNet $name]]
    if {[llength $pins] && ![catch {late_arrival [lindex $pins 0]}]} {
      puts [format "  %-24s mean %.1f ps after matching" $name [mean_arrival $pins]]
    }
  }
}
