# Scan flop swap

source [file dirname [info script]]/load.tcl

load_checkpoint power_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap plain flops for scan flops
# Each scan flop takes its own output on SI until the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match $sync_pattern $name]} {
    incr kept
    continue
  }
  if {![regexp {^([A-Z]+)(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind drive flavor]} {
    continue
  }
  if {![dict exists $scan_masters $kind]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_masters $kind]${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach term {CLK D QN} {
    [$scan_inst findITerm $term] connect [dict get $nets $term]
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "Swapped $swapped flops for scan flops, kept $kept synchronizer flops"

connect_supplies
save_checkpoint scan_swap
