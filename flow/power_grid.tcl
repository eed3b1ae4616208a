# Power grid

source [file dirname [info script]]/load.tcl

load_checkpoint taps
connect_supplies

# Build the core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set lower M2
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset cut_pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $layer]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch $cut_pitch
  }
  set lower $layer
}

# Reach the SRAM rails on M4 from the M5 straps
if {[llength [get_cells -quiet -filter "ref_name == $sram_master"]] > 0} {
  define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Drop from the mesh to the lanes' M5 pins
if {[llength [get_cells -quiet -filter "ref_name == $lane_master"]] > 0} {
  define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE
  add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch $lane_cut_pitch
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint power_grid
