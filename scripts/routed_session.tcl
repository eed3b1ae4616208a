# Routed level in the timer

source [file dirname [file normalize [info script]]]/../flow/settings.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set block_lefs $::env(BLOCK_LEFS)
set block_libs $::env(BLOCK_LIBS)
set mode_sdc $::env(MODE_SDC)

# Check the inputs
foreach file [concat $netlist $spef $block_lefs $block_libs $mode_sdc] {
  if {![file exists $file]} {
    error "input $file not found"
  }
}

# Read the kit and the blocks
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
  read_liberty $lib
}

# Read the routed netlist and its parasitics
read_verilog $netlist
link_design $level
read_spef $spef
puts "routed: $level at $corner, [llength [get_cells *]] instances, parasitics [file tail $spef]"

# Read the constraints with the tree built
# The reference pins of the port delays are only chosen once the clocks are
# propagated.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
puts "routed: read [file tail $mode_sdc], [llength [all_clocks]] clocks"
