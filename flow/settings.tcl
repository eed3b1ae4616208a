# Kit settings

# libraries
set vt_flavors {RVT LVT SLVT}
set kit_lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set block_lefs {}
set block_libs {}
set derate_late 1.05
set derate_early 0.95

# rows and tracks
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30
set macro_halo 2.0

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# scan
set scan_masters {DFFHQN SDFH DFFLQN SDFL}
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R

# macros
set sram_master fakeram7_256x256
set lane_master rxbuf_lane

# port buffers
# Clock ports keep their first cell, a root mux or the tree, unless listed.
set buffered_clock_ports {}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_rc_layer M5
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 40
set hold_margin 10
set setup_margin 10

# routing
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set route_layer_adjustment 0.25
# Parasitics of the repair before detailed routing: placement estimates in
# releases 1.0 to 3.0, which rebuild as released; the 4.0 levels set
# global_routing.
set route_repair_parasitics placement
