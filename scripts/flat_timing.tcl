# Flat timing of the block

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/clock_sinks.tcl

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set clock_mode $::env(CLOCK_MODE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set sdc_files $::env(FLAT_SDC)
set flat_mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set clock_ports {core_clk fe_clk ring_clk}
set physical_cells {^(TAPCELL|FILLER|DECAP)}

# Run a command and return what it printed, passing its errors on
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return $text
}

# Check the inputs
foreach file [concat $top_netlist $lane_netlist $top_spef $lane_spef $sdc_files] {
  if {![file exists $file]} {
    error "input $file not found"
  }
}
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {$clock_mode ni {propagated ideal}} {
  error "clock mode $clock_mode is neither propagated nor ideal"
}
if {$flat_mode ni {func shift}} {
  error "mode $flat_mode is neither func nor shift"
}

# Read the libraries of one corner
# The SRAM has only a typical view, which every corner reads.
puts "flat timing: libraries at $corner"
foreach flavor $vt_flavors {
  foreach {group date} $kit_lib_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib

# Link the top with the lane's netlist
puts "flat timing: linking $top_netlist with $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design rxbuf

# Check that every cell has a timing view
set unknown 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] in {NULL ""} && ![regexp $physical_cells $master]} {
    puts "flat timing: [get_full_name $cell] ($master) has no timing view"
    incr unknown
  }
}
if {$unknown > 0} {
  error "$unknown cells have no timing view"
}

# Read the parasitics of the top and of each lane copy
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_master" *] {get_full_name $cell}]]
if {[llength $lanes] == 0} {
  error "the top instantiates no $lane_master"
}
puts "flat timing: parasitics of the top and of [llength $lanes] lanes"
set spef_warnings {}
set mismatches 0
foreach {path file} [concat [list "" $top_spef] [join [lmap lane $lanes {list $lane $lane_spef}]]] {
  set option [expr {$path eq "" ? {} : [list -path $path]}]
  set messages [capture {read_spef {*}$option $file}]
  foreach line [split $messages "\n"] {
    if {![string match {\[WARNING *} $line]} {
      continue
    }
    if {[llength $spef_warnings] < 20} {
      puts $line
    }
    lappend spef_warnings [string range $line 0 [string first "\]" $line]]
    if {[regexp {has no (pin|node)|there is no (net|instance)|is for design} $line]} {
      incr mismatches
    }
  }
}
if {$mismatches > 0} {
  error "$mismatches parasitics do not match the netlist"
}

# Check that every loaded net has parasitics
# Tie cells and outputs without a load may lack them.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set listed 0
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $name -> count section]} {
    incr listed $count
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {$section eq "" || ![regexp {^\S+$} $name]} {
    error "unparsed line in the annotation report: $line"
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr unannotated
      continue
    }
  } else {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "annotation report names $name, which is neither a pin nor a port"
  }
  incr unannotated
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  lappend missing [get_full_name $pin]
}
if {$unannotated != $listed} {
  error "the annotation report counts $listed drivers but names $unannotated"
}
puts "flat timing: $unannotated drivers without parasitics, [llength $missing] of them loaded"
if {[llength $missing] > 0} {
  puts "flat timing: loaded nets without parasitics, from [lrange $missing 0 9]"
  error "[llength $missing] loaded nets have no parasitics"
}

# Read the constraints and catch names that match nothing
if {$clock_mode eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  puts "flat timing: reading $sdc"
  set messages [capture {read_sdc $sdc}]
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no matching|matches nothing} $line]} {
      error "[file tail $sdc]: $line"
    }
  }
}
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -late $derate_late
set_timing_derate -early $derate_early

# Set aside the D checks of every scan flop whose SE is held high
# Shifting selects SI in those flops, so their D paths carry nothing then.
# One call for all of them, since the timer redoes its graph after each.
if {$flat_mode eq "shift"} {
  set selected {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set enable [get_pins -quiet [get_full_name $inst]/SE]
    if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "1"} {
      lappend selected $inst
    }
  }
  if {[llength $selected] > 0} {
    set_disable_timing -from CLK -to D $selected
  }
  puts "flat timing: D checks of [llength $selected] scan flops set aside, their SE held high"
}

# Time the design once, so that its warnings come before the reports
puts "flat timing: timing at $corner"
set setup_wns [worst_slack -max]

# Register clocks, skew, enables and crossings are judged in the functional
# mode alone. Shift runs every clock gate open on scan_clk.
if {$flat_mode eq "func"} {
  # Trace the clocks to every register clock pin
  puts "flat timing: tracing $clock_ports"
  set sinks [trace_clock_sinks $clock_ports]

  # Read each sink's rising edge, taken from the clock edge that causes it
  proc rise_latency {pin clock} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    set edge_time(^) [sta::time_sta_ui [lindex $waveform 0]]
    set edge_time(v) [sta::time_sta_ui [lindex $waveform 1]]
    set text [capture {report_arrival -digits 3 $pin}]
    set found {}
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {$line eq ""} {
        continue
      }
      if {[string match {\[WARNING *} $line]} {
        puts $line
        continue
      }
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge early late]} {
        error "unparsed arrival line at [get_full_name $pin]: $line"
      }
      if {$early eq "---"} {
        continue
      }
      if {$name ne $clock} {
        error "[get_full_name $pin] has an arrival of $name, but is traced from $clock"
      }
      lappend found [list [expr {$early - $edge_time($edge)}] [expr {$late - $edge_time($edge)}]]
    }
    if {[llength $found] != 1} {
      error "[get_full_name $pin] has [llength $found] rising arrivals of $clock"
    }
    return [lindex $found 0]
  }

  # Name each pin's local gate in a column of its own where the layouts have
  # local gates
  set local_column [expr {[dict size $::local_gate_regions] > 0}]
  set sink_file [open sinks.tsv w]
  puts $sink_file "pin\tclock\tregion\tkind\tearly_ps\tlate_ps[expr {$local_column ? "\tlocal_gate" : ""}]"
  set arrivals [dict create]
  set clock_pin_of [dict create]
  foreach sink $sinks {
    lassign $sink pin clock region kind local
    lassign [rise_latency [get_pins $pin] $clock] early late
    set row [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $pin $clock $region $kind $early $late]
    if {$local_column} {
      append row "\t[expr {$local eq "" ? "none" : $local}]"
    }
    puts $sink_file $row
    dict set arrivals $pin [list $early $late]
    dict set clock_pin_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
  }
  close $sink_file
  puts "flat timing: [llength $sinks] clock pins written to sinks.tsv"

  # Write the clock skew of the worst path into each register
  # Skew counts against the check, so a positive figure costs slack. Setup skew
  # is the launch's late arrival less the capture's early one, hold skew the
  # capture's late arrival less the launch's early one, and both are reduced by
  # the common-path pessimism that the timer removes from that path.
  proc pair_skew {side} {
    set check [dict get {max setup min hold} $side]
    set rows {}
    set skipped 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_check] || [$end is_gated_clock] || [$end check_role] ne $check} {
        incr skipped
        continue
      }
      set start [get_full_name [$end startpoint]]
      set launch_cell [string range $start 0 [expr {[string last / $start] - 1}]]
      set capture [get_full_name [[$end target_clk_path] pin]]
      if {![dict exists $::clock_pin_of $launch_cell] || ![dict exists $::arrivals $capture]} {
        incr skipped
        continue
      }
      set launch [dict get $::clock_pin_of $launch_cell]
      lassign [dict get $::arrivals $launch] launch_early launch_late
      lassign [dict get $::arrivals $capture] capture_early capture_late
      set crpr [expr {abs([$end check_crpr]) * 1e12}]

      # Check that the path's capture edge is the one that sinks.tsv holds
      set capture_delay [expr {[$end target_clk_delay] * 1e12}]
      set expected [expr {$side eq "max" ? $capture_early : $capture_late}]
      if {abs($capture_delay - $expected) > 0.5} {
        error "$capture is captured at [format %.1f $capture_delay] ps on the $check path from $launch,\
          not at its $check arrival of [format %.1f $expected] ps"
      }

      if {$side eq "max"} {
        set skew [expr {$launch_late - $capture_early - $crpr}]
      } else {
        set skew [expr {$capture_late - $launch_early - $crpr}]
      }
      lappend rows [format "%s\t%s\t%s\t%.3f\t%.3f" $check $launch $capture $crpr $skew]
    }
    puts "flat timing: [llength $rows] $check checks between clocked registers, $skipped other ends"
    return $rows
  }

  set pair_file [open pairs.tsv w]
  puts $pair_file "check\tlaunch\tcapture\tcrpr_ps\tskew_ps"
  foreach side {max min} {
    foreach row [pair_skew $side] {
      puts $pair_file $row
    }
  }
  close $pair_file

  # Write the enable slack and the clock arrival of each regional gate
  # The gate's clock pin arrival, set against its leaves' arrivals, gives the
  # region's gate-to-leaf latency, which comes off the enable's setup slack.
  # Local gates follow in rows of their own, under the region or clock above
  # them, with a kind column that tells the two apart.
  proc gate_row {region gate clock} {
    set enable [get_pins $gate/ENA]
    lassign [rise_latency [get_pins $gate/CLK] $clock] gate_early gate_late
    format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $region $gate \
      [get_property $enable slack_max] [get_property $enable slack_min] $gate_early $gate_late
  }
  set gate_file [open gates.tsv w]
  puts $gate_file "region\tgate\tsetup_ps\thold_ps\tclock_early_ps\tclock_late_ps[expr {$local_column ? "\tkind" : ""}]"
  foreach region [lsort [dict keys $::clock_gates]] {
    set row [gate_row $region [dict get $::clock_gates $region] core_clk]
    puts $gate_file [expr {$local_column ? "$row\tregional" : $row}]
  }
  foreach gate [lsort -dictionary [dict keys $::local_gate_regions]] {
    lassign [dict get $::local_gate_regions $gate] above clock
    puts $gate_file "[gate_row $above $gate $clock]\tlocal"
  }
  close $gate_file

  # Write the worst slack through each group of lane ports
  # Flat timing sees the lane's inside with its derates, which the lane's view
  # leaves to the top, so the split of the crossing paths takes its path slack
  # from here.
  source $script_dir/crossing_groups.tcl
  write_crossings crossings.tsv "Crossing paths of the flat block at $corner, written by scripts/flat_timing.tcl" \
    {apply {{patterns} {get_pins [lmap pattern $patterns {string cat u_lane*/ $pattern}]}}} \
    {apply {{direction} {return -through}}}
} else {
  set sinks [all_registers -clock_pins]
}

# Write the report
puts "flat timing: writing timing.rpt"
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

set report [open timing.rpt w]
puts $report "== inputs"
puts $report "corner $corner, derates $derate_late late and $derate_early early, $clock_mode clocks[expr {$flat_mode eq "func" ? "" : ", $flat_mode mode"}]"
foreach {label file} [list top $top_netlist lane $lane_netlist "top parasitics" $top_spef "lane parasitics" $lane_spef] {
  puts $report "$label: $file"
}
puts $report "constraints: $sdc_files"
puts $report "lane copies: $lanes"
puts $report "drivers without parasitics: $unannotated, none of them loaded"
set counted [lmap id [lsort -unique $spef_warnings] {list $id [llength [lsearch -all -exact $spef_warnings $id]]}]
puts $report "warnings while reading parasitics: [expr {[llength $counted] ? [join $counted {, }] : {none}}]"
close $report

foreach {side title} {max setup min hold} {
  set command [list report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1]
  set paths [list report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  set ends [capture $command]
  set worst [capture $paths]
  set report [open timing.rpt a]
  puts $report "\n== $title"
  puts $report [format "worst slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -$side] [total_negative_slack -$side]]
  puts $report $ends
  puts $report "\n== $title paths"
  puts $report $worst
  close $report
}

set report [open timing.rpt a]
if {$flat_mode eq "func"} {
  puts $report "\n== enables"
  foreach region [lsort [dict keys $::clock_gates]] {
    set gate [dict get $::clock_gates $region]
    foreach side {max min} {
      set text [capture {report_checks -path_delay $side -to [get_pins $gate/ENA] -digits 1}]
      puts $report "region $region, $gate/ENA, [dict get {max setup min hold} $side]"
      puts $report $text
    }
  }
  foreach gate [lsort -dictionary [dict keys $::local_gate_regions]] {
    set above [lindex [dict get $::local_gate_regions $gate] 0]
    foreach side {max min} {
      set text [capture {report_checks -path_delay $side -to [get_pins $gate/ENA] -digits 1}]
      puts $report "local gate below $above, $gate/ENA, [dict get {max setup min hold} $side]"
      puts $report $text
    }
  }
}
puts $report "\n== clock latency"
set text [capture {report_clock_latency -digits 1}]
puts $report $text
close $report

set summary [open summary.txt w]
puts $summary "corner $corner"
puts $summary "clocks $clock_mode"
puts $summary "lanes [llength $lanes]"
puts $summary "sinks [llength $sinks]"
puts $summary "top_netlist $top_netlist"
puts $summary "top_parasitics $top_spef"
puts $summary "unannotated_drivers $unannotated"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
close $summary
puts [format "flat timing: %s%s setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" \
  $corner [expr {$flat_mode eq "func" ? "" : " $flat_mode"}] $setup_wns $setup_tns $hold_wns $hold_tns]

# Slack through the nets of a metal-only change
if {[info exists ::env(TAP_SETTINGS)]} {
  set ::env(TAP_OUT) taps.tsv
  source $script_dir/tap_slack.tcl
}
