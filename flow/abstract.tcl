# Lane abstract

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_libraries
read_db $results/$abstract_source.odb

# Read the constraints without the input drivers
# The timing model would count the driver of the clock port into every arc.
proc copy_without_drivers {path copy} {
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      copy_without_drivers [file join [file dirname $path] $name] $copy
    } elseif {![string match "*set_driving_cell*" $line]} {
      puts $copy $line
    }
  }
  close $source
}
set sdc $results/abstract_$corner.sdc
set copy [open $sdc w]
# Use the views' constraints, which keep one functional clock on each clock
# pin, so every check in the model stays related to the pin that clocks it.
copy_without_drivers [file normalize $flow_dir/../constraints/${design}_views.sdc] $copy
close $copy
read_sdc $sdc
# Leave the OCV derate to the top, which applies it to the model's arcs.
unset_timing_derate
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/$abstract_source.spef

set views $results/views
file mkdir $views
set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name $views/$view_name.lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "Wrote $views/$view_name.lib and $views/$design.lef"
