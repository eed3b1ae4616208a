# Whole-block constraints for flat timing, release 3.0

# Top functional constraints
source [file join [file dirname [info script]] rxbuf_func.sdc]

# Lane FIFO crossing
# Flat timing sees the lanes' own crossings, which the top's constraints leave
# to each lane's view. The write pointer, the FIFO words and the write side's
# release cross from fe_clk to core_clk inside every lane. One core_clk period
# lets a word settle before its pointer leaves the two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# The crossing is asynchronous, so it has no hold relation.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
