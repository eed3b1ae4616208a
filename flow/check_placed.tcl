# Placed design checks

source [file dirname [info script]]/load.tcl

read_libraries
read_db $results/placed.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read the mode's constraints and catch names that match nothing
# The timer keeps constraints for the session, so each mode is checked in a
# session of its own.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$flow_dir/../constraints/${design}_$mode.sdc"}]
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {not found|no matching|matches nothing} $line]} {
    fail "[file tail $sdc]: $line"
    incr unmatched
  }
}
puts "Read [file tail $sdc]: $unmatched unmatched names"

# Look for endpoints that no constraint reaches
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[regexp {unconstrained} $report]} {
  fail "[file tail $sdc]: unconstrained endpoints\n$report"
} else {
  puts "Checked [file tail $sdc]: no unconstrained endpoint"
}

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open_supplies
    }
  }
}
puts "Supply pins left open: $open_supplies"
if {$open_supplies >= 10} {
  fail "$open_supplies supply pins are not connected in all"
}

# Check that macros are fixed, on the grid, inside the core and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  lassign [lindex $macros $first] name x0 y0 x1 y1
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    lassign [lindex $macros $second] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "macros $name and $other overlap"
    }
  }
}
puts "Checked [llength $macros] macros"

# Check legal placement of the standard cells
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  puts "Placement is legal"
}

if {$failures > 0} {
  error "$failures placed design checks failed"
}
puts "All placed design checks passed"
