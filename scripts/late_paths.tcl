# Late endpoints of a routed level, for the run records
#
# Writes each setup endpoint of the level's functional constraints whose slack
# is under SLACK_MAX_PS, with its worst path's start and slack, as a table in
# ps. scripts/path_classes.py sorts them into the classes of the records.

source [file dirname [file normalize [info script]]]/routed_session.tcl

set paths_out $::env(PATHS_OUT)
# The kit's libraries count time in ps, as the constraints do.
set slack_max $::env(SLACK_MAX_PS)

set file [open $paths_out w]
puts $file "# Setup endpoints of $level at $corner under $::env(SLACK_MAX_PS) ps, [file tail $mode_sdc], written by scripts/late_paths.tcl"
puts $file "endpoint\tstartpoint\tslack_ps"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [format %.1f [get_property $path slack]]
  puts $file "$end\t$start\t$slack"
  incr count
}
close $file
puts "late paths: $count endpoints of $level under $::env(SLACK_MAX_PS) ps at $corner"
