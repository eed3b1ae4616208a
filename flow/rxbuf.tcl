# Top settings

# libraries
# The SRAM has a typical view only, so every corner reads it.
set block_lefs [list $platform/lef/fakeram7_256x256.lef $results/../rxbuf_lane/views/rxbuf_lane.lef]
set block_libs [list $platform/lib/NLDM/fakeram7_256x256.lib \
  $results/../rxbuf_lane/views/rxbuf_lane_%corner%.lib]

# floorplan
set die_sites 13704
set die_rows 516
set groups_x 30.024
set group_pitch 178.038
set sram_width 33.25
set logic_channel 14.04
set pair_width [expr {2 * $sram_width + $logic_channel}]
set pair_gap 8.426
set plain_channel_max 12.0
set macro_y 19.2
set lane_y 118.8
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
set grid_straps {
  {M5 0.12 0.072 10.8 2.0 ""}
  {M8 1.6 1.2 12.96 2.0 0.078}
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

# clock trunk
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layer M7
set trunk_segment 190.0
set root_x 8.0
set trunk_y 112.05
