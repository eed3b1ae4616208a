# Design loading

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set flow_sdc [file normalize $flow_dir/../constraints/${design}_flow.sdc]

source $flow_dir/settings.tcl
source $flow_dir/$design.tcl

proc read_libraries {} {
  global platform corner vt_flavors kit_lib_dates block_lefs block_libs

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    set tag [dict get {RVT R LVT L SLVT SL} $flavor]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }

  foreach flavor $vt_flavors {
    foreach {group date} $kit_lib_dates {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib*]
    }
  }
  foreach lib $block_libs {
    read_liberty [string map [list %corner% [string tolower $corner]] $lib]
  }
}

proc read_constraints {} {
  global derate_late derate_early

  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
  set_timing_derate -late $derate_late
  set_timing_derate -early $derate_early
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc load_checkpoint {name} {
  read_libraries
  read_db $::results/$name.odb
  read_constraints
}

proc save_checkpoint {name} {
  puts "Writing $::results/$name.odb"
  write_db $::results/$name.odb
}

proc report_setup {title} {
  estimate_parasitics -placement
  puts "== $title: setup at $::corner, derate $::derate_late/$::derate_early"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
}
