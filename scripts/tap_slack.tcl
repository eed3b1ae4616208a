# Slack through the tapped nets

# Sourced at the end of a timing session (routed level or flat). For the
# metal-only change in TAP_SETTINGS, writes the worst setup and hold slack at
# the changed register's input and through each net that the change taps or
# adds, to TAP_OUT. A net that the session does not hold is written as absent,
# so that one table serves the layouts before and after the change.
source $::env(TAP_SETTINGS)
set tap_rows [list [list endpoint $metal_eco_endpoint]]
set tapped {}
foreach {cell pin name} $metal_eco_connections {
  if {$name in $metal_eco_new_nets || $name in $metal_eco_released_nets || [string match spare_*_tie_lo $name]} {
    continue
  }
  if {$name ni $tapped} {
    lappend tapped $name
    lappend tap_rows [list tapped $name]
  }
}
foreach name $metal_eco_new_nets {
  lappend tap_rows [list new $name]
}

# Read each search's paths before the next one, which frees them
proc worst_through {pin side} {
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    error "tap slack: no [dict get {max setup min hold} $side] path through [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set file [open $::env(TAP_OUT) w]
puts $file "# Slack through the tapped nets at $::env(CORNER), written by scripts/tap_slack.tcl"
puts $file "kind\tname\tthrough_pin\tsetup_slack_ps\tsetup_endpoint\thold_slack_ps\thold_endpoint"
foreach row $tap_rows {
  lassign $row kind name
  if {$kind eq "endpoint"} {
    set pin [get_pins -quiet $name]
  } else {
    set net [get_nets -quiet $name]
    set pin {}
    if {[llength $net] == 1} {
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  if {[llength $pin] == 0 && $kind eq "new"} {
    puts $file "$kind\t$name\tabsent\t\t\t\t"
    puts "tap slack: $name absent"
    continue
  }
  if {[llength $pin] != 1} {
    error "tap slack: no single pin for $kind $name"
  }
  lassign [worst_through $pin max] setup setup_end
  lassign [worst_through $pin min] hold hold_end
  puts $file "$kind\t$name\t[get_full_name $pin]\t$setup\t$setup_end\t$hold\t$hold_end"
  puts "tap slack: $kind $name through [get_full_name $pin]: setup $setup ps, hold $hold ps at $::env(CORNER)"
}
close $file
