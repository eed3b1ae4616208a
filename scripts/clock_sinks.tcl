# Clock sinks and regions

# Name each regional gate's region by its instance
set regional_gates {
  {^(?:u_lane(\d+)/)?u_clock_gate\.u_icg$} L
  {^u_bank_group(\d+)\.u_gate\.u_icg$} B
}

# Name the region or clock above each local gate by its instance
set local_gates {
  {^(?:u_lane(\d+)/)?u_expander\.u_lgate_(?:read|data|header)\.u_icg$} L
  {^(?:u_lane(\d+)/)?u_compressor\.u_lgate_(?:raw(?:[0-9]|1[01])|round|select|sum|mantissas|write)\.u_icg$} L
  {^(?:u_lane\d+/)?u_fifo\.u_lgate_entry(?:[0-9]|1[0-5])\.u_icg$} fe_clk
  {^u_bank_group(\d+)\.u_lgate_(?:write_data|read_tag|sram[0-3])\.u_icg$} B
}

proc gate_region {name} {
  foreach {pattern prefix} $::regional_gates {
    if {[regexp $pattern $name -> index]} {
      return $prefix$index
    }
  }
  error "clock gate $name is no known regional or local gate"
}

proc local_gate_above {name} {
  foreach {pattern prefix} $::local_gates {
    if {[regexp $pattern $name -> index]} {
      return $prefix$index
    }
  }
  return ""
}

# Enter a clock gate reached on the tree of port from region and local gate,
# and return the region and local gate of the tree below it. A regional gate
# sits on an ungated tree. A local gate sits below the gate of its region, or
# on the ungated tree of its clock, and is left in local_gate_regions with
# that region or clock and its port.
proc enter_clock_gate {name port region local} {
  if {$local ne ""} {
    error "clock gate $name sits behind the local gate $local"
  }
  set expected [local_gate_above $name]
  if {$expected ne ""} {
    if {$region eq "ungated"} {
      set above $port
      set place "on the ungated tree of $port"
    } else {
      set above $region
      set place "behind the gate of region $region"
    }
    if {$above ne $expected} {
      error "local gate $name sits $place, but its name puts it below $expected"
    }
    dict set ::local_gate_regions $name [list $above $port]
    return [list $region $name]
  }
  if {$region ne "ungated"} {
    error "clock gate $name sits behind the gate of region $region and is no known local gate"
  }
  set gated [gate_region $name]
  if {[dict exists $::clock_gates $gated] && [dict get $::clock_gates $gated] ne $name} {
    error "region $gated has two gates, [dict get $::clock_gates $gated] and $name"
  }
  dict set ::clock_gates $gated $name
  return [list $gated ""]
}

# List the data and scan pins of a register that are not tied low, that is not
# on a net whose only driver is a TIELO cell
proc untied_pins {inst} {
  set loose {}
  foreach name {D SE SI} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : {}}]
    set drivers [expr {[llength $net] == 1 ? [get_pins -quiet -of_objects $net -filter "direction == output"] : {}}]
    if {[llength $drivers] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      lappend loose $name
    }
  }
  return $loose
}

# A spare flop is a register named spare_* whose D, SE and SI are tied low.
# Once a metal-only change puts it to use it is an ordinary register again.
proc is_spare_flop {inst} {
  expr {[regexp {(^|/)spare_[^/]*$} [get_full_name $inst]] && [llength [untied_pins $inst]] == 0}
}

proc list_names {label names} {
  for {set first 0} {$first < [llength $names]} {incr first 6} {
    puts "clock sinks: $label [join [lrange $names $first [expr {$first + 5}]]]"
  }
}

# Follow each clock port through buffers, muxes and clock gates to the pins it
# clocks. Returns {pin port region kind local} for each, where kind is flop,
# spare, latch, sram or block, region is the regional gate's region or
# "ungated", and local is the local gate in between or empty. The regional
# gates found are left in clock_gates, by region, and the local gates in
# local_gate_regions. Spare flops that no clock reaches are left out and
# listed apart.
proc trace_clock_sinks {ports} {
  global sram_master lane_master
  set ::clock_gates [dict create]
  set ::local_gate_regions [dict create]

  set latches [dict create]
  foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latches [get_full_name $pin] 1
  }

  set sinks {}
  foreach port_name $ports {
    set port [get_ports -quiet $port_name]
    if {[llength $port] != 1} {
      error "clock port $port_name not found"
    }
    set queue [list [list [get_nets -of_objects $port] ungated {}]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net region local
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1

      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {[get_property $pin is_hierarchical]} {
          # Enter the module by its port's net, which carries the port's name.
          set inner [get_nets -quiet [get_full_name $inst]/[get_property $pin name]]
          if {[llength $inner] != 1} {
            error "no net inside [get_full_name $inst] for its port [get_property $pin name]"
          }
          lappend queue [list $inner $region $local]
        } elseif {$master eq $lane_master} {
          lappend sinks [list $name $port_name $region block $local]
        } elseif {$master eq $sram_master} {
          lappend sinks [list $name $port_name $region sram $local]
        } elseif {[get_property $pin is_register_clock]} {
          if {[dict exists $latches $name]} {
            set kind latch
          } elseif {[is_spare_flop $inst]} {
            set kind spare
          } else {
            set kind flop
          }
          lappend sinks [list $name $port_name $region $kind $local]
        } elseif {[get_property $inst is_clock_gate]} {
          if {[get_property $pin name] ne "CLK"} {
            error "$port_name reaches $name, which is not the clock input of its gate"
          }
          set below [enter_clock_gate [get_full_name $inst] $port_name $region $local]
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            lappend queue [list [get_nets -of_objects $output] {*}$below]
          }
        } elseif {[get_property $inst is_sequential]} {
          error "$port_name reaches $name, a data pin of a register"
        } else {
          foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            lappend queue [list [get_nets -of_objects $output] $region $local]
          }
        }
      }
    }
  }

  # Check that each register is reached once
  set traced [dict create]
  foreach sink $sinks {
    set pin [lindex $sink 0]
    if {[dict exists $traced $pin]} {
      error "$pin is reached by [dict get $traced $pin] and by [lindex $sink 1]"
    }
    dict set traced $pin [lindex $sink 1]
  }
  set missing 0
  set unclocked_spares {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $traced [get_full_name $pin]]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[is_spare_flop $inst]} {
      lappend unclocked_spares [get_full_name $inst]
      continue
    }
    if {$missing < 10} {
      set note ""
      if {[regexp {(^|/)spare_[^/]*$} [get_full_name $inst]]} {
        set note ", a spare flop with [join [untied_pins $inst] {, }] not tied low"
      }
      puts "clock sinks: [get_full_name $pin] is reached by none of $ports$note"
    }
    incr missing
  }

  # List the spare flops apart
  set clocked_spares [lsort -dictionary [lmap sink $sinks {
    if {[lindex $sink 3] ne "spare"} continue
    lindex $sink 0
  }]]
  if {[llength $clocked_spares] > 0} {
    puts "clock sinks: [llength $clocked_spares] spare flops on clock trees, counted as registers of their clock"
    list_names "clocked spare flops:" [lmap pin $clocked_spares {string range $pin 0 [expr {[string last / $pin] - 1}]}]
  }
  if {[llength $unclocked_spares] > 0} {
    puts "clock sinks: [llength $unclocked_spares] spare flops reached by no clock port, left out as tied spares"
    list_names "unclocked spare flops:" [lsort -dictionary $unclocked_spares]
  }

  if {$missing > 0} {
    error "$missing register clock pins are reached by none of the clock ports $ports"
  }

  # List the local gates with their regions
  if {[dict size $::local_gate_regions] > 0} {
    set behind [dict create]
    foreach sink $sinks {
      set local [lindex $sink 4]
      if {$local ne ""} {
        dict incr behind $local
      }
    }
    puts "clock sinks: [dict size $::local_gate_regions] local gates, [tcl::mathop::+ 0 {*}[dict values $behind]] clock pins behind them"
    foreach gate [lsort -dictionary [dict keys $::local_gate_regions]] {
      if {![dict exists $behind $gate]} {
        error "local gate $gate clocks nothing"
      }
      lassign [dict get $::local_gate_regions $gate] above port
      puts "clock sinks: local gate $gate below $above on $port, [dict get $behind $gate] clock pins"
    }
  }
  return $sinks
}
