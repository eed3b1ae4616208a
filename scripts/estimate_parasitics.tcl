# Parasitics estimated from placement

set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT)
set spef $::env(SPEF_OUT)
set netlist $::env(NETLIST_OUT)
source [file dirname [file normalize [info script]]]/../flow/settings.tcl

if {![file exists $layout]} {
  error "layout $layout not found"
}

# Read the slow libraries and the layout
puts "estimate: reading $layout"
foreach flavor $vt_flavors {
  foreach {group date} $kit_lib_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_db $layout

# Estimate the wires and write them with the netlist they belong to
# The netlist is written from the same layout, so that a layout changed by a
# script (a placed trunk, say) is timed with its own cells.
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "estimate: wrote $spef and $netlist"
