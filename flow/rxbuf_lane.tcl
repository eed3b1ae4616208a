# Lane partition settings

# floorplan
# The width matches a bank group, and the height holds the cells at the routed target.
set die_sites 3139
set die_rows 65

# pins
set pin_layer_ns M5
set pin_layer_ew M4
set pin_plan {
  {S 0.5 12.0 {core_rst_n fe_rst_n ring_rst_n ring_clk test_mode scan_en scan_in* scan_out*
    wr_announce_* wr_valid wr_bank* wr_row*}}
  {S 12.0 60.0 {rd_pair0_data*}}
  {S 60.0 80.5 {wr_data[0:127]}}
  {S 80.5 84.3 {fft_valid fft_sym_start fft_prb_start fft_sym_num* fft_slot_num* fft_i*}}
  {S 84.3 85.2 {core_clk fe_clk}}
  {S 85.2 89.0 {fft_q* skip_request}}
  {S 89.0 109.5 {wr_data[128:255]}}
  {S 109.5 157.5 {rd_pair1_data*}}
  {S 157.5 169.0 {rd_valid rd_pair rd_slot* rd_symbol* rd_prb* rd_last cal_* evt_*}}
  {N 0.5 4.5 {demod_valid demod_slot* demod_symbol* demod_prb* demod_last}}
  {N 4.5 169.0 {demod_data*}}
  {W 5.0 12.0 {ring_in_*}}
  {E 5.0 12.0 {ring_out_*}}
}

# power grid
set grid_pin_layer M5
set grid_straps {
  {M5 0.12 0.072 10.8 2.0 ""}
}

# scan
set sync_pattern {*sync.*_stage*}
set scan_chains {
  {0 {core_clk ring_clk}}
  {1 {fe_clk}}
}
set scan_stripe_height 6.0

# placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.65

# views
set abstract_source placed
