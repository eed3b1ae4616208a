# Lane partition settings

# floorplan
# The width matches a bank group, and the height holds the cells at the routed target.
set die_sites 3139
set die_rows 62

# pins
# The read words of both pairs, the write word and the read-back port are
# placed one RE slice at a time, so each RE's mantissas climb straight from the
# south edge to its 32 bits of demod_data on the north edge. The top spreads
# the pairs' words across the slices on its own horizontal layers, which the
# lane lacks.
set pin_layer_ns M5
set pin_layer_ew M4
# The top reaches the south and north pins through bands that the lane keeps
# free of its own wiring: 0.1 um beyond the pins' inner ends, with 0.072 um
# beside each pin, the M5 spacing to metal wider than 0.025 um.
set pin_band_depth 0.184
set pin_band_margin 0.072

proc word_bits {buses low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    foreach bus $buses {
      lappend names "$bus\[$bit:$bit\]"
    }
  }
  return $names
}

set word_buses {rd_pair0_data rd_pair1_data wr_data}
set slice_width 11.0
set pin_plan {}
foreach {first_re west} {0 12.0 6 92.0} {
  for {set re $first_re} {$re < $first_re + 6} {incr re} {
    set from [expr {$west + ($re - $first_re) * $slice_width}]
    set to [expr {$from + $slice_width}]
    set names [word_bits $word_buses [expr {18 * $re}] [expr {18 * $re + 17}]]
    # Spread the word headers over the slices, so no stretch of the edge
    # is denser than the slices themselves.
    for {set bit [expr {219 + $re}]} {$bit <= 255} {incr bit 12} {
      lappend names {*}[word_bits $word_buses $bit $bit]
    }
    lappend pin_plan [list S $from $to $names]
    lappend pin_plan [list N $from $to [list "demod_data\[[expr {32 * $re}]:[expr {32 * $re + 31}]\]"]]
  }
}
lappend pin_plan \
  {S 0.5 12.0 {core_rst_n fe_rst_n ring_rst_n ring_clk test_mode scan_en scan_in* scan_out*
    wr_announce_* wr_valid wr_bank* wr_row*}} \
  {S 78.0 92.0 {fft_valid fft_sym_start fft_prb_start fft_sym_num* fft_slot_num* fft_i*
    core_clk fe_clk rd_pair0_data[216:218] rd_pair1_data[216:218] wr_data[216:218]
    fft_q* skip_request}} \
  {S 158.0 169.0 {rd_valid rd_pair rd_slot* rd_symbol* rd_prb* rd_last cal_* evt_*}} \
  {N 0.5 12.0 {demod_valid demod_slot* demod_symbol* demod_prb* demod_last}} \
  {W 5.0 12.0 {ring_in_*}} \
  {E 5.0 12.0 {ring_out_*}}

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
set abstract_source final
set cts_source placed
