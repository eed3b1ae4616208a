# Port timing for the view check

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set source $::env(SOURCE)
set func_sdc $::env(FUNC_SDC)
set ports_out $::env(PORTS_OUT)

# Run a command and return what it printed
proc printed {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# Interface ports of each level, by group and clock
# The lane has no grant port.
set port_groups {
  rxbuf {
    grant {core_clk {grant_*}}
    read {core_clk {demod_*}}
    fft {fe_clk {fft_*}}
    skip {fe_clk {skip_request*}}
    ring {ring_clk {ring_in_* ring_out_*}}
  }
  rxbuf_lane {
    read {core_clk {rd_* demod_*}}
    fft {fe_clk {fft_*}}
    skip {fe_clk {skip_request}}
    ring {ring_clk {ring_in_* ring_out_*}}
  }
}
if {![dict exists $port_groups $level]} {
  error "no port groups for level $level"
}
if {$source ni {flat view}} {
  error "source $source is neither flat nor view"
}

# Read the routed netlists with their parasitics
if {$source eq "flat"} {
  set netlists $::env(NETLISTS)
  set spef $::env(SPEF)
  set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
  foreach file [concat $netlists $spef $lane_spef $func_sdc] {
    if {![file exists $file]} {
      error "input $file not found"
    }
  }
  puts "check views: $level at $corner, routed netlist"
  foreach flavor $vt_flavors {
    foreach {group date} $kit_lib_dates {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/$sram_master.lib
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level

  set spef_runs [list "" $spef]
  if {$lane_spef ne ""} {
    set lanes [get_cells -quiet -filter "ref_name == $lane_master" *]
    if {[llength $lanes] == 0} {
      error "$level instantiates no $lane_master"
    }
    foreach lane $lanes {
      lappend spef_runs [get_full_name $lane] $lane_spef
    }
  }
  foreach {path file} $spef_runs {
    set option [expr {$path eq "" ? {} : [list -path $path]}]
    set text [printed {read_spef {*}$option $file}]
    if {[regexp {has no (pin|node)|there is no (net|instance)|is for design} $text]} {
      puts $text
      error "parasitics in $file do not match the netlist"
    }
  }
  puts "check views: [expr {[llength $spef_runs] / 2}] parasitics files read"
}

# Read the timing view in a wrapper of the same ports
if {$source eq "view"} {
  set view $::env(VIEW)
  set wrapper $::env(WRAPPER)
  foreach file [list $view $wrapper $func_sdc] {
    if {![file exists $file]} {
      error "input $file not found"
    }
  }
  puts "check views: $level at $corner, view [file tail $view]"
  read_liberty $view
  read_verilog $wrapper
  link_design ${level}_view_check
  if {[llength [get_cells -quiet -filter "ref_name == $level" *]] != 1} {
    error "the wrapper holds no $level"
  }
}

# A speed grade's constraints take core_clk's period from CORE_PERIOD_PS.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}

# Take the clocks and loads of the functional constraints
# Derates, uncertainty and the drivers stay out, since the views carry none of
# them. Clocks are kept apart, so each port is timed against its own clock.
set file [open $func_sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(create_clock|set_load) } $line]} {
    eval $line
  }
}
close $file
if {[llength [all_clocks]] == 0} {
  error "no clock in $func_sdc"
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous {*}[join [lmap clock [all_clocks] {list -group $clock}]]

# Time each port from the edge of its own clock
dict for {group spec} [dict get $port_groups $level] {
  lassign $spec clock patterns
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "no port of group $group matches $patterns"
  }
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
}

# Read the table ends of each port
# Every case but the nominal one sets each port at one end of its own tables:
# the input slews of clocks and of data inputs, and the loads of outputs.
set ends_path $::env(ENDS)
if {![file exists $ends_path]} {
  error "input $ends_path not found"
}
set slew_ends [dict create]
set load_ends [dict create]
set file [open $ends_path]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] port kind low high
  dict set [expr {$kind eq "slew" ? "slew_ends" : "load_ends"}] $port [list $low $high]
}
close $file
if {[dict size $slew_ends] == 0 || [dict size $load_ends] == 0} {
  error "$ends_path gives no slew or no load"
}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
puts "check views: [dict size $slew_ends] slews and [dict size $load_ends] loads from [file tail $ends_path]"

# Cases, by the end that clocks, data inputs and loads take
set cases {
  nominal {}
  low {clock 0 data 0 load 0}
  high {clock 1 data 1 load 1}
  clock_low {clock 0 data 1 load 1}
  clock_high {clock 1 data 0 load 0}
}

proc apply_case {ends} {
  global slew_ends load_ends clock_ports
  dict for {port range} $slew_ends {
    set kind [expr {$port in $clock_ports ? "clock" : "data"}]
    set_input_transition [lindex $range [dict get $ends $kind]] [get_ports $port]
  }
  dict for {port range} $load_ends {
    set_load [lindex $range [dict get $ends load]] [get_ports $port]
  }
}

# Write each port's constraint or delay
# An input's setup is the period less its slack and its hold the negated slack.
# An output's maximum delay is the period less its slack and its minimum
# delay its hold slack.
proc slack_ps {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

set file [open $ports_out w]
puts $file "# Port timing of $level at $corner from the [expr {$source eq "flat" ? "routed netlist" : "view"}], written by scripts/check_views.tcl"
puts $file "case\tgroup\tport\tdirection\tclock\tmax_ps\tmin_ps"
set rows 0
foreach {case ends} $cases {
  puts "check views: timing the ports, case $case"
  if {$ends ne ""} {
    apply_case $ends
  }
  dict for {group spec} [dict get $port_groups $level] {
    lassign $spec clock patterns
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set direction [get_property $port direction]
      set late [slack_ps $port max]
      set early [slack_ps $port min]
      set max [expr {$late eq "" ? "-" : [format %.2f [expr {$period - $late}]]}]
      if {$early eq ""} {
        set min -
      } elseif {$direction eq "input"} {
        set min [format %.2f [expr {-$early}]]
      } else {
        set min [format %.2f $early]
      }
      puts $file [join [list $case $group [get_full_name $port] $direction $clock $max $min] "\t"]
      incr rows
    }
  }
}
close $file
puts "check views: $rows rows written to [file tail $ports_out]"
