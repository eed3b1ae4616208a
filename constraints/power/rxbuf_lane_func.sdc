# Lane constraints, functional mode, release 4.0
#
# The constraints of the speed grade, with every crossing budget written as
# the lane's share. The shares of the FFT inputs, the events and write
# announcements, and the read port are split again on the release 4.0
# layouts, as the grade split its shares on release 1.1's; the others are the
# grade's.

# Core clock period
# The configuration gives core_clk's period in ps as CORE_PERIOD_PS, a mode
# variable of its sign-off configuration that the layout reads too (release
# 2.0: 833.3). The setup uncertainty is 3% of it, to 0.01 ps, and each crossing
# into or out of core_clk is bounded by one period.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: the configuration gives core_clk's period"
}
set core_period $::env(CORE_PERIOD_PS)
set core_setup_uncertainty [format %.2f [expr {0.03 * $core_period}]]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk -period 4069.1 [get_ports fe_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 122.1 [get_clocks fe_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fe_clk ring_clk}]

# Test ports
# Functional operation holds test_mode and scan_en low, so no clock gate is
# opened by its test enable.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Shift data is ignored while scan_en is low, and the tester holds scan_in low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Reference edges
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fe_edge [at_mean_arrival fe_clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan outputs
# In functional operation the chains' last flops still drive scan_out, though
# nothing samples it. Each port is timed against the clock of its chain's last
# flop, with 100 ps outside: chain 0 runs through the core flops into the
# ring flops and chain 1 through the fe flops.
set_output_delay {*}$ring_edge -max 100 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$fe_edge -max 100 [get_ports {scan_out[1]}]
set_output_delay {*}$fe_edge -min 0 [get_ports {scan_out[1]}]

# FFT input and skip request
# The top's ports sit in the south band, about 110 um below the lane across the
# macro row and the spine. The grade gave the FFT inputs 2000 ps and the skip
# request 1800 ps outside the lane, for the top's 1800 ps and 1600 ps and
# 150 ps of route at SS. On the release 4.0 top the FFT inputs' paths take
# 2984.1 ps outside the lane, over a thousand of them in the hold buffers
# that the top's repair puts on each input, as it did in release 2.2. The
# lane keeps what its side needs, 149.8 ps on the release 4.0 lane with its
# extracted parasitics at SS, with 10 ps in hand, rounded up to 5 ps, and the
# top gets the rest of fe_clk's period less its setup uncertainty. The skip
# request keeps the grade's budget, which the release 4.0 top closes with
# 23.1 ps to spare: the lane's share is the rest of the period, 2147 ps.
set lane_keeps_fft 160
set lane_keeps_skip 2147
set fe_budget [expr {4069.1 - 122.1}]
set_input_delay {*}$fe_edge -max [expr {$fe_budget - $lane_keeps_fft}] [get_ports fft_*]
set_input_delay {*}$fe_edge -min 0 [get_ports fft_*]
set_output_delay {*}$fe_edge -max [expr {$fe_budget - $lane_keeps_skip}] [get_ports skip_request]
set_output_delay {*}$fe_edge -min 0 [get_ports skip_request]

# Register ring
# Both ends of a hop are registers. With 5500 ps outside on each side, a node
# keeps 4200 ps inside and the longest hop (lane 3 back to the west end, about
# 650 um) still has 600 ps to spare.
set_input_delay {*}$ring_edge -max 5500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 5500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Partition budgets of the speed grade
# Each path between the top and a lane on core_clk is split where it closes.
# The lane keeps what its own side needs at the grade, as timed on the release
# 1.1 lane at 833.3 ps: its input logic, final select and register setup, or
# its clock-to-output and output logic, with 10 ps in hand, rounded up to 5 ps.
# The top gets the rest of the period less the setup uncertainty. At 941.2 ps
# the lane kept 513 ps of the calendar commands, 408 ps of the events, 613 ps
# of the capture write, 513 ps of the read words and 613 ps of the read
# command; at 833.3 ps it needs 354, 325, 363, 193 and 445 ps.
set lane_keeps_cal 365
# Release 4.0 splits the events again: on its top they take 480.2 ps
# outside the lane, over the grade's 473.3 ps, and the lane needs 231.4 ps of
# them, so the lane keeps 245 ps.
set lane_keeps_events 245
set lane_keeps_write 375
set lane_keeps_read_data 205
set lane_keeps_read_command 455
set core_budget [expr {$core_period - $core_setup_uncertainty}]

# Calendar commands and events
# The calendar sits at the center node, about 270 um from every lane's pins.
# The lane's gate is clocked about 155 ps before the leaves and needs 65 ps of
# enable setup, which its share holds.
set_input_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_cal}] [get_ports cal_*]
set_input_delay {*}$core_edge -min 0 [get_ports cal_*]

# Events and write announcements go to the calendar. wr_valid and the
# announcement also open the bank group's gate, whose clock leads the leaves by
# about 155 ps.
set_output_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_events}] [get_ports {evt_* wr_announce_* wr_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {evt_* wr_announce_* wr_valid}]

# Capture write
# The bank group's arbiter and write data registers lie in the spine right below
# the lane.
set_output_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_write}] [get_ports {wr_bank[*] wr_row[*] wr_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {wr_bank[*] wr_row[*] wr_data[*]}]

# Read-back
# SRAM words leave the macro 240 ps after its clock (218 ps and the 10% derate),
# pass the pair mux in the logic channel and climb about 95 um to the lane. The
# read command comes from the bank group's registers in the spine.
set_input_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_read_data}] [get_ports {rd_pair0_data[*] rd_pair1_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rd_pair0_data[*] rd_pair1_data[*]}]
set_input_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_read_command}] [get_ports {rd_valid rd_pair rd_slot[*] rd_symbol[*] rd_prb[*] rd_last}]
set_input_delay {*}$core_edge -min 0 [get_ports {rd_valid rd_pair rd_slot[*] rd_symbol[*] rd_prb[*] rd_last}]

# Read port
# The lane's north edge is the die's, and the grade gave the read port 420 ps
# outside the lane, the top's 380 ps and a port buffer. On the release 4.0
# top the read port's paths take 448.9 ps outside the lane. The lane keeps
# what its side needs, 266.8 ps on the release 4.0 lane at SS, with 10 ps in
# hand, rounded up to 5 ps, and the top gets the rest.
set lane_keeps_demod 280
set_output_delay {*}$core_edge -max [expr {$core_budget - $lane_keeps_demod}] [get_ports demod_*]
set_output_delay {*}$core_edge -min 0 [get_ports demod_*]

# Resets
# The raw resets are asynchronous and reach only the lane's synchronizers, all
# within 200 um of the pins. The top bounds its own route to the lane separately.
set_max_delay 300 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]
# A raw reset has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n ring_rst_n}]

# Clock crossings
# The FIFO's Gray pointers and the skip level cross from core_clk to fe_clk. One
# core_clk period keeps the pointer bits within one read cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
# The write pointer, the FIFO words and the write side's release cross from fe_clk
# to core_clk. One core_clk period lets a word settle before its pointer leaves
# the two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# The ring node's request toggles, its held address and data, and the ring side's
# view of the core release cross from ring_clk to core_clk. One core_clk period
# lets the held words settle before the toggle leaves its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle, the held read value and the core reset that clears the
# ring side's synchronizer cross from core_clk to ring_clk. One core_clk period
# is ample at the ring's pace.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
