# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
      continue
    }
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {$matched eq ""} {
      error "pin plan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

proc edge_location {edge along} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  switch $edge {
    S { return [list $along $y0] }
    N { return [list $along $y1] }
    W { return [list $x0 $along] }
    E { return [list $x1 $along] }
  }
}

proc spread_pins {edge from to names} {
  global pin_layer_ns pin_layer_ew
  set layer [expr {$edge in {N S} ? $pin_layer_ns : $pin_layer_ew}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set along [expr {$from + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [edge_location $edge $along] \
      -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Return the x of the block pin that shares a net with a port.
proc block_pin_x {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "pin plan: port $port has no net"
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
  }
  error "pin plan: port $port reaches no block pin"
}

# place pins by plan
suppress_message PPL 70
foreach entry $pin_plan {
  lassign $entry edge from to patterns
  if {$from eq "block"} {
    set layer [expr {$edge in {N S} ? $pin_layer_ns : $pin_layer_ew}]
    foreach name [port_names $patterns] {
      place_pin -pin_name $name -layer $layer \
        -location [edge_location $edge [block_pin_x $name]] -force_to_die_boundary
    }
  } else {
    spread_pins $edge $from $to [port_names $patterns]
  }
}

# check every port is placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pin plan leaves [llength $unplaced] ports unplaced: [lrange $unplaced 0 9]"
}
puts "Placed [llength [[ord::get_db_block] getBTerms]] pins"
