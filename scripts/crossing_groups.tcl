# Groups of lane ports whose paths cross between the top and a lane: name,
# direction at the lane, port patterns. scripts/port_split.tcl and
# scripts/flat_timing.tcl time each group, and scripts/port_split.py sets
# them against the lane's shares. The first groups are on core_clk, the last
# two on fe_clk.
set crossing_groups {
  cal in {cal_*}
  rd_pair_data in {rd_pair0_data[*] rd_pair1_data[*]}
  rd_command in {rd_valid rd_pair rd_slot[*] rd_symbol[*] rd_prb[*] rd_last}
  evt_announce out {evt_* wr_announce_* wr_valid}
  wr_data out {wr_bank[*] wr_row[*] wr_data[*]}
  demod out {demod_*}
  fft in {fft_*}
  skip_request out {skip_request}
}

# Worst setup slack of the paths that the options pick, in ps, or - for none
proc crossing_worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Write the worst slack of each group; OPTION_OF gives the option of a
# direction and PINS_OF the pins of a pattern list.
proc write_crossings {path title pins_of option_of} {
  set file [open $path w]
  puts $file "# $title"
  puts $file "group\tdirection\tpins\tslack_ps"
  foreach {group direction patterns} $::crossing_groups {
    set pins [{*}$pins_of $patterns]
    if {[llength $pins] == 0} {
      error "crossings: no pin of group $group"
    }
    set slack [crossing_worst [{*}$option_of $direction] $pins]
    if {$slack eq "-"} {
      error "crossings: no path through group $group"
    }
    puts $file "$group\t$direction\t[llength $pins]\t$slack"
  }
  close $file
}
