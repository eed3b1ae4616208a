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
# shift with one clock on its three clock pins. The ring_clk tree is built
# by the tree builder alone and reached the lanes about 120 ps before core_clk
# at FF, which broke hold on the lanes' own ring-to-core synchronizers in
# flat timing of shift. Stages at the ring_clk root bring the lanes' ring_clk
# registers into the window of the others. ring_clk is asynchronous in
# functional use, and its ports are timed from the registers' mean arrival.
rename balance_clock_branches balance_strip_branches
proc balance_clock_branches {} {
  global branch_stage trunk_buffer
  balance_strip_branches

  estimate_parasitics -placement
  set block [ord::get_db_block]
  set target [expr {[mean_arrival [get_pins u_lane*/core_clk]] + [lane_insertion]}]
  set inside [lane_insertion ring_clk]
  set ring_mean [expr {[mean_arrival [get_pins u_lane*/ring_clk] ring_clk] + $inside}]
  set stages [expr {int(round(($target - $ring_mean) / $branch_stage))}]
  puts [format "  %-24s lanes' registers at %.1f ps, target %.1f ps, %d stages added" ring_clk \
    $ring_mean $target [expr {max($stages, 0)}]]

  set mux [$block findInst u_ring_clock_mux.u_mux]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
  set net_name [$root_net getName]
  for {set stage 0} {$stage < $stages} {incr stage} {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMin] / 1000.0}]]
    set driver_cell [get_cells [$driver getName]]
    unset_dont_touch $driver_cell
    set buffer [insert_buffer -net $net_name -buffer_cell $trunk_buffer -location $location \
      -buffer_name ring_clk_match -net_name ring_clk_match]
    set_dont_touch $driver_cell
    set_dont_touch $buffer
  }

  detailed_placement
  estimate_parasitics -placement
  puts [format "  %-24s lanes' registers at %.1f ps after matching" ring_clk \
    [expr {[mean_arrival [get_pins u_lane*/ring_clk] ring_clk] + $inside}]]
}
