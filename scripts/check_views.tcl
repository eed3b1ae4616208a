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

puts "check views: timing the ports"
set file [open $ports_out w]
puts $file "# Port timing of $level at $corner from the [expr {$source eq "flat" ? "routed netlist" : "view"}], written by scripts/check_views.tcl"
puts $file "group\tport\tdirection\tclock\tmax_ps\tmin_ps"
set rows 0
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
    puts $file [join [list $group [get_full_name $port] $direction $clock $max $min] "\t"]
    incr rows
  }
}
close $file
puts "check views: $rows ports written to [file tail $ports_out]"
