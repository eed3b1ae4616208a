# Hand-off constraints

source [file dirname [file normalize [info script]]]/routed_session.tcl

set mode $::env(MODE)
set sdc_out $::env(SDC_OUT)

# Write the constraints as the timer holds them
set written $sdc_out.timer
write_sdc -no_timestamp -digits 6 $written

# Name the reference pins in the header
set file [open $written]
set body [read $file]
close $file
set references [dict create]
foreach line [split $body "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
    set pin "no reference pin"
    regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
    dict set references $clock $pin 1
  }
}

set file [open $sdc_out w]
puts $file "# $level constraints, $mode mode, for hand-off"
puts $file "#"
puts $file "# Written by the timer from constraints/${level}_$mode.sdc on the routed netlist"
puts $file "# with its extracted parasitics at $corner. Times are in ps and capacitances in fF."
puts $file "# Port delays count from the clock's arrival at the register clock pin given by"
puts $file "# -reference_pin, the register nearest the mean arrival of that clock. A clock"
puts $file "# without a register of this level counts from its edge at the port."
dict for {clock pins} $references {
  puts $file "#   $clock: [join [dict keys $pins] {, }]"
}
puts -nonewline $file $body
close $file
file delete $written

# Refuse anything sourced
if {[regexp -line {^\s*source\s} $body]} {
  error "the written constraints source a file"
}
puts "handoff sdc: wrote [file tail $sdc_out], [regexp -all -line {^set_input_delay } $body] input and [regexp -all -line {^set_output_delay } $body] output delays on [dict size $references] clocks"
