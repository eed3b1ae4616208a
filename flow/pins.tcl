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

# Return the stretches of an edge that keep clear of the supply straps on a layer
proc free_stretches {edge from to layer} {
  global grid_straps
  set stretches [list [list $from $to]]
  if {$edge ni {N S}} {
    return $stretches
  }
  set block [ord::get_db_block]
  set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  set clearance 0.15
  foreach strap $grid_straps {
    lassign $strap strap_layer width spacing pitch offset
    if {$strap_layer ne $layer} {
      continue
    }
    set span [expr {2 * $width + $spacing}]
    set first [expr {int(floor(($from - $core_x - $offset - $span) / $pitch))}]
    set last [expr {int(ceil(($to - $core_x - $offset) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
      set low [expr {$core_x + $offset + $index * $pitch - $clearance}]
      set high [expr {$low + $span + 2 * $clearance}]
      set cut {}
      foreach stretch $stretches {
        lassign $stretch west east
        if {$high <= $west || $low >= $east} {
          lappend cut $stretch
          continue
        }
        if {$low > $west} {
          lappend cut [list $west $low]
        }
        if {$high < $east} {
          lappend cut [list $high $east]
        }
      }
      set stretches $cut
    }
  }
  return $stretches
}

# Move a pin to the nearest place clear of the straps
proc clear_x {edge x layer} {
  set best $x
  set distance ""
  foreach stretch [free_stretches $edge [expr {$x - 2.0}] [expr {$x + 2.0}] $layer] {
    lassign $stretch west east
    set nearest [expr {min(max($x, $west + 0.03), $east - 0.03)}]
    if {$distance eq "" || abs($nearest - $x) < $distance} {
      set best $nearest
      set distance [expr {abs($nearest - $x)}]
    }
  }
  return $best
}

# Spread pins evenly over the free stretches of an edge
proc spread_pins {edge from to names} {
  global pin_layer_ns pin_layer_ew
  set layer [expr {$edge in {N S} ? $pin_layer_ns : $pin_layer_ew}]
  set stretches [free_stretches $edge $from $to $layer]
  set free 0.0
  foreach stretch $stretches {
    set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set count [llength $names]
  set step [expr {$free / double($count)}]
  set position [expr {$step / 2.0}]
  foreach name $names {
    set left $position
    foreach stretch $stretches {
      lassign $stretch west east
      if {$left <= $east - $west} {
        set along [expr {$west + $left}]
        break
      }
      set left [expr {$left - ($east - $west)}]
    }
    place_pin -pin_name $name -layer $layer -location [edge_location $edge $along] \
      -force_to_die_boundary
    set position [expr {$position + $step}]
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
        -location [edge_location $edge [clear_x $edge [block_pin_x $name] $layer]] -force_to_die_boundary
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
