# Timer state for the hand-off constraint check

source [file dirname [file normalize [info script]]]/routed_session.tcl

set timer_out $::env(TIMER_OUT)

# Return what a command printed
proc printed {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

proc number {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e9} {
    return -
  }
  return [format %.3f $value]
}

# Dump the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $timer_out.sdc

set file [open $timer_out w]
puts $file "# Timer state of $level at $corner with [file tail $mode_sdc], written by scripts/check_handoff_sdc.tcl"

# Clocks
puts $file "# section clocks"
puts $file "clock\tperiod\twaveform\tsources\tpropagated"
foreach clock [all_clocks] {
  set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
  set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
  puts $file [join [list [get_name $clock] [number [get_property $clock period]] $waveform $sources \
    [get_property $clock is_propagated]] "\t"]
}

# Slack at every port
puts "check sdc: timing the ports"
puts $file "# section ports"
puts $file "port\tdirection\tslack_max\tslack_min"
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  puts $file [join [list [get_full_name $port] [get_property $port direction] \
    [number [get_property $port slack_max]] [number [get_property $port slack_min]]] "\t"]
}

# Worst slack of each path group
puts $file "# section groups"
puts $file "check\tgroup\tslack"
foreach {check side} {setup max hold min} {
  set text [printed {report_checks -path_delay $side -group_path_count 1 -format end -digits 3}]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\S+/\S+ group (.+)$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      puts $file "$check\t$group\t$slack"
      set group ""
    }
  }
}
puts $file "# end"
close $file
puts "check sdc: wrote [file tail $timer_out]"
