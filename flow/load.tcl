# Design loading

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]

set flow_sdc [file normalize $flow_dir/../constraints/${design}_flow.sdc]

source $flow_dir/settings.tcl
source $flow_dir/$design.tcl

proc read_libraries {} {
  global platform corner corners vt_flavors kit_lib_dates block_lefs block_libs

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    set tag [dict get {RVT R LVT L SLVT SL} $flavor]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }

  # Read one corner, or several side by side for hold repair
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach lib_corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach flavor $vt_flavors {
      foreach {group date} $kit_lib_dates {
        read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${lib_corner}_nldm_$date.lib*]
      }
    }
    foreach lib $block_libs {
      read_liberty {*}$option [string map [list %corner% [string tolower $lib_corner]] $lib]
    }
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

# The reports time the parasitics that the stage has set last.
proc report_setup {title} {
  puts "== $title: setup at $::corner, derate $::derate_late/$::derate_early"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
}

proc report_hold {title} {
  puts "== $title: hold, worst over [join $::corners {, }]"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1
  report_checks -path_delay min -digits 1
}
