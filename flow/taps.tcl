# Tap cells

source [file dirname [info script]]/load.tcl

load_checkpoint floorplan

# Cut rows and place the stock taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Drop the row segments of the plain channels
set block [ord::get_db_block]
set tap [[ord::get_db] findMaster $tap_master]
set dropped [dict create]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set area [[$blockage getBBox] getBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      dict lappend dropped [$box yMin] [list [$box xMin] [$box xMax]]
      odb::dbRow_destroy $row
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $dropped $y]} {
    continue
  }
  foreach span [dict get $dropped $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "Removed [llength [concat {*}[dict values $dropped]]] row segments under placement blockages"

# Tap both ends of every row segment
# Rows beside a macro can be too short for the stock step, as in the logic channels.
set tap_width [$tap getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

set segments 0
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set ends [list [$box xMin] [expr {[$box xMax] - $tap_width}]]
  set present [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
  foreach x $ends side {west east} {
    if {$x in $present} {
      continue
    }
    set inst [odb::dbInst_create $block $tap "TAP_[$row getName]_$side"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
  incr segments
}
puts "Checked both ends of $segments row segments, added $added taps"

connect_supplies
save_checkpoint taps
