# Power of a level by part, clock domain and region

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/clock_sinks.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set spef $::env(SPEF)
set activity_file $::env(ACTIVITY)
set port_activity_file $::env(PORT_ACTIVITY)
set clock_ports {core_clk fe_clk ring_clk scan_clk}
set physical_cells {^(FILLER|DECAP|TAPCELL)}

foreach file [list $layout $spef $activity_file $port_activity_file] {
  if {![file exists $file]} {
    error "input $file not found"
  }
}

# Read the slow libraries, the layout and its parasitics
# The SRAM has only a typical view, and the lane's timing view carries no
# power, so the lanes are measured in a session of their own.
puts "power: reading $layout"
foreach flavor $vt_flavors {
  foreach {group date} $kit_lib_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$date.lib*]
  }
}
if {$level eq "rxbuf"} {
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_liberty $::env(LANE_LIB)
}
read_db $layout
if {[[ord::get_db_block] getName] ne $level} {
  error "$layout holds [[ord::get_db_block] getName], not $level"
}
read_spef $spef

# Set the ports as sign-off's power run does
# No clock is defined, because the timer would then run a gated clock at its
# full rate. Every pin takes its activity from the workload instead.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_cmd_units -time ns

# Read the workload's activity
proc read_activity {path} {
  set activity [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
  }
  close $file
  if {[dict size $activity] == 0} {
    error "$path holds no activity"
  }
  return $activity
}

proc plain_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

puts "power: activity from $activity_file"
set activity [read_activity $activity_file]
if {$port_activity_file eq $activity_file} {
  set port_activity $activity
} else {
  set port_activity [read_activity $port_activity_file]
}

# Set one pin's activity, given per second
proc set_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

# Annotate every pin, and the ports from the activity of one copy
proc annotate {prefix} {
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    set name [plain_name $pin]
    if {[dict exists $::activity $name]} {
      set_pin_activity $pin {*}[dict get $::activity $name]
      incr pins
    }
  }
  foreach port [get_ports *] {
    set name $prefix[plain_name $port]
    if {[dict exists $::port_activity $name]} {
      lassign [dict get $::port_activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      # Give the pins on a copy's port nets that copy's own activity
      if {$prefix ne ""} {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
          set_pin_activity $pin $density $duty
        }
      }
    }
  }
  return $pins
}

# Trace the clock tree
# Each cell on a clock path, and each net it drives, is given its clock port
# and its region. A clock mux takes the first port that reaches it. A local
# gate, the tree below it and the registers it clocks are also given that
# gate, in local_of.
set tree_cells [dict create]
set tree_nets [dict create]
set net_objects [dict create]
set sinks [dict create]
set local_of [dict create]
set ::clock_gates [dict create]
set ::local_gate_regions [dict create]
foreach port_name $clock_ports {
  set port [get_ports -quiet $port_name]
  if {[llength $port] == 0} {
    continue
  }
  set queue [list [list [get_nets -of_objects $port] ungated {}]]
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set item [lindex $queue $position]
    lassign $item net region local
    if {$net in {NULL ""}} {
      continue
    }
    set net_name [get_full_name $net]
    if {[dict exists $tree_nets $net_name]} {
      continue
    }
    dict set tree_nets $net_name [list $port_name $region]
    dict set net_objects $net_name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {$master in [list $sram_master $lane_master] || [get_property $pin is_register_clock]} {
        if {![dict exists $sinks $inst_name]} {
          dict set sinks $inst_name [list $port_name $region]
          if {$local ne ""} {
            dict set local_of $inst_name $local
          }
        }
        continue
      }
      set gate [get_property $inst is_clock_gate]
      if {!$gate && [get_property $inst is_sequential]} {
        error "$port_name reaches $inst_name at a data pin"
      }
      if {[dict exists $tree_cells $inst_name]} {
        continue
      }
      dict set tree_cells $inst_name [list $port_name $region]
      set below [list $region $local]
      if {$gate} {
        set below [enter_clock_gate $inst_name $port_name $region $local]
      }
      if {[lindex $below 1] ne ""} {
        dict set local_of $inst_name [lindex $below 1]
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend queue [list [get_nets -of_objects $output] {*}$below]
      }
    }
  }
}
if {![dict exists $tree_nets core_clk]} {
  error "$level has no core_clk net"
}
set gated_regions [lsort -unique [lmap {name where} $tree_nets {
  if {[lindex $where 1] eq "ungated"} continue
  lindex $where 1
}]]
puts "power: [dict size $tree_cells] clock tree cells, [dict size $sinks] clocked cells,\
  regions $gated_regions"
set local_column [expr {[dict size $::local_gate_regions] > 0}]
if {$local_column} {
  puts "power: [dict size $::local_gate_regions] local gates, [dict size $local_of] cells in their groups"
}

# Sort the cells
# Logic takes the domain of the nearest register it feeds, else of the
# nearest register that feeds it.
set cells {}
set class [dict create]
set domain [dict create]
set inputs [dict create]
set outputs [dict create]
set loads [dict create]
set drivers [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp $physical_cells $master]} {
    continue
  }
  set name [get_full_name $inst]
  if {$master eq $lane_master} {
    continue
  }
  if {[get_property $inst liberty_cell] in {NULL ""}} {
    error "$name ($master) has no Liberty view"
  }
  lappend cells $inst
  if {[dict exists $tree_cells $name]} {
    dict set class $name clock
    dict set domain $name [dict get $tree_cells $name]
  } elseif {$master eq $sram_master} {
    dict set class $name sram
  } elseif {[get_property $inst is_sequential]} {
    dict set class $name register
  } else {
    dict set class $name logic
  }
  if {[dict get $class $name] in {sram register}} {
    if {![dict exists $sinks $name]} {
      error "$name is clocked by none of $clock_ports"
    }
    dict set domain $name [dict get $sinks $name]
  }
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {NULL ""}} {
      continue
    }
    set net_name [get_full_name $net]
    dict set net_objects $net_name $net
    if {[get_property $pin direction] eq "output"} {
      dict lappend outputs $name $net_name
      dict lappend drivers $net_name $name
    } elseif {![dict exists $tree_nets $net_name] || [dict get $class $name] eq "clock"} {
      dict lappend inputs $name $net_name
      dict lappend loads $net_name $name
    }
  }
}
foreach direction {backward forward} {
  set queue [lmap {name kind} $class {
    if {![dict exists $domain $name] || $kind eq "clock"} continue
    set name
  }]
  if {$direction eq "backward"} {
    set links $inputs
    set across $drivers
  } else {
    set links $outputs
    set across $loads
  }
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set name [lindex $queue $position]
    if {![dict exists $links $name]} {
      continue
    }
    foreach net [dict get $links $name] {
      if {![dict exists $across $net]} {
        continue
      }
      foreach other [dict get $across $net] {
        if {[dict get $class $other] eq "logic" && ![dict exists $domain $other]} {
          dict set domain $other [list [lindex [dict get $domain $name] 0] ungated]
          lappend queue $other
        }
      }
    }
  }
}

# Add up the power of every cell
proc measure {out state part} {
  set sums [dict create]
  set scene [sta::cmd_scene]
  foreach inst $::cells {
    set name [get_full_name $inst]
    set group -
    regexp {^u_bank_group(\d+)\.} $name -> group
    set kind [dict get $::class $name]
    set where {unclocked ungated}
    if {[dict exists $::domain $name]} {
      set where [dict get $::domain $name]
    }
    if {$kind eq "sram"} {
      set key [list sram $group $kind {*}$where]
    } else {
      set key [list $part $group $kind {*}$where]
    }
    if {$::local_column} {
      lappend key [expr {[dict exists $::local_of $name] ? [dict get $::local_of $name] : "-"}]
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0.0 0.0}
    }
    lassign [dict get $sums $key] count sum_internal sum_switching sum_leakage
    dict set sums $key [list [incr count] [expr {$sum_internal + $internal}] \
      [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  }
  set total 0.0
  dict for {key figures} $sums {
    puts $out [join [list $state {*}$key {*}$figures] \t]
    set total [expr {$total + [lindex $figures 1] + [lindex $figures 2] + [lindex $figures 3]}]
  }
  puts [format "power: %s %s %.4f mW" $part $state [expr {$total * 1e3}]]
}

# Set the pins of a set of nets to one activity, or to their own with no toggle
proc set_nets_activity {nets density duty} {
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects [dict get $::net_objects $net]] {
      if {$density eq "still"} {
        # Take the duty from the workload, since reading it back from the
        # timer propagates every activity again.
        set old_duty 0.5
        set name [plain_name $pin]
        if {[dict exists $::activity $name]} {
          set old_duty [lindex [dict get $::activity $name] 1]
        }
        set_power_activity -pins $pin -density 0 -duty $old_duty
      } else {
        set_pin_activity $pin $density $duty
      }
    }
  }
}

# Find the nets that stop when the gated clocks stop
# A register or SRAM behind a closed gate holds its outputs, and a cell whose
# inputs are all still holds its outputs too.
proc still_nets {regions} {
  set still [dict create]
  set queue {}
  dict for {net where} $::tree_nets {
    if {[lindex $where 1] in $regions} {
      dict set still $net 1
    }
  }
  foreach {name kind} $::class {
    if {$kind in {register sram} && [lindex [dict get $::domain $name] 1] in $regions} {
      lappend queue $name
    }
  }
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set name [lindex $queue $position]
    if {![dict exists $::outputs $name]} {
      continue
    }
    foreach net [dict get $::outputs $name] {
      if {[dict exists $still $net]} {
        continue
      }
      dict set still $net 1
      if {![dict exists $::loads $net]} {
        continue
      }
      foreach other [dict get $::loads $net] {
        if {[dict get $::class $other] eq "clock"} {
          continue
        }
        set held 1
        foreach input [dict get $::inputs $other] {
          if {![dict exists $still $input]} {
            set held 0
            break
          }
        }
        if {$held} {
          lappend queue $other
        }
      }
    }
  }
  return [dict keys $still]
}

# Measure each copy with its gates as in the workload, open and closed
if {$level eq "rxbuf"} {
  set copies {{} top}
} else {
  set copies [concat {*}[lmap lane [split $::env(LANES)] {list $lane. [string map {u_ {}} $lane]}]]
}
set gated_nets [dict keys [dict filter $tree_nets script {net where} {
  expr {[lindex $where 1] ne "ungated"}
}]]
set out [open $::env(POWER_OUT) w]
puts $out [join [concat {state part group class domain region} [expr {$local_column ? "local_gate" : ""}] \
  {cells internal_w switching_w leakage_w}] \t]
foreach {prefix part} $copies {
  puts "power: annotating $part"
  set annotated [annotate $prefix]
  set missing 0
  foreach inst $cells {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_nets -quiet -of_objects $pin] in {NULL ""}} {
        continue
      }
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        if {$missing < 5} {
          puts "power: no activity for [get_full_name $pin]"
        }
        incr missing
      }
    }
  }
  if {$missing > 0} {
    error "$missing pins have no activity in $activity_file, so it does not fit $layout"
  }
  puts "power: $annotated pins annotated"
  report_power
  measure $out workload $part

  set root_name ${prefix}core_clk
  if {![dict exists $port_activity $root_name]} {
    error "no activity for $root_name in $port_activity_file"
  }
  set_nets_activity $gated_nets {*}[dict get $port_activity $root_name]
  measure $out open $part

  annotate $prefix
  set_nets_activity [still_nets $gated_regions] still {}
  measure $out closed $part
}
close $out
puts "power: wrote $::env(POWER_OUT)"
