# Port-net delays against input slew

source [file dirname [file normalize [info script]]]/../flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# Read the kit and the blocks at the corner
foreach flavor $vt_flavors {
  foreach {group date} $kit_lib_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# Read the routed netlist with its parasitics
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# A speed grade's constraints take core_clk's period from CORE_PERIOD_PS.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

# Take the clocks of the functional constraints
set file [open $::env(FUNC_SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^create_clock } $line]} { eval $line }
}
close $file
set_propagated_clock [all_clocks]

# Time every data input from a zero delay
set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
set data {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_pins} {
    lappend data $port
  }
}
set_input_delay 0 $data

# Write the latest arrival at the loads of each port's net
# Taken at every slew of the view's setup tables.
set out [open $::env(OUT) w]
foreach slew $::env(SLEWS) {
  set_input_transition $slew $data
  foreach port $data {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    foreach rf {rise fall} {
      set worst 0.0
      foreach load $loads {
        set arrival [get_property $load arrival_max_$rf]
        if {$arrival ne "" && abs($arrival) < 1e9 && $arrival > $worst} { set worst $arrival }
      }
      puts $out "[get_full_name $port]\t$rf\t$slew\t$worst"
    }
  }
}
close $out
puts "port wires: $::env(LEVEL) at $corner, [llength $data] inputs at [llength $::env(SLEWS)] slews"
