# Pin placement, release 3.0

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

# Return the x of the block pin that shares a net with a port, and its lane
proc block_pin {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "pin plan: port $port has no net"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      if {![regexp {(\d+)$} [$inst getName] -> lane]} {
        error "pin plan: cannot tell the lane of [$inst getName]"
      }
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] $lane]
    }
  }
  error "pin plan: port $port reaches no block pin"
}

# Return whether every position lies on a free stretch of the edge, a track
# away from the pins placed so far
set taken [dict create N {} S {}]
proc all_clear {edge positions layer} {
  foreach along $positions {
    foreach other [dict get $::taken $edge] {
      if {abs($other - $along) < 0.04} {
        return 0
      }
    }
    set clear 0
    foreach stretch [free_stretches $edge [expr {$along - 0.5}] [expr {$along + 0.5}] $layer] {
      lassign $stretch west east
      if {$along >= $west + 0.03 && $along <= $east - 0.03} {
        set clear 1
      }
    }
    if {!$clear} {
      return 0
    }
  }
  return 1
}

# Place the ports of lane pins that share an x side by side
# The lower lane's port goes west. Where a strap is in the way, the group
# moves by whole tracks to the nearest clear place.
proc place_sharing {edge names} {
  global pin_layer_ns pin_layer_ew pin_pair_offset
  set layer [expr {$edge in {N S} ? $pin_layer_ns : $pin_layer_ew}]
  set groups [dict create]
  foreach name $names {
    lassign [block_pin $name] x lane
    dict lappend groups [format %.3f $x] [list $lane $name]
  }
  set shared 0
  dict for {x members} $groups {
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
      lappend positions [expr {$x + (2 * $index - ($count - 1)) * $pin_pair_offset}]
    }
    set placed 0
    for {set step 0} {$step <= 40 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set shift [expr {$sign * $step * $pin_pair_offset}]
        set moved [lmap along $positions {expr {$along + $shift}}]
        if {[all_clear $edge $moved $layer]} {
          set positions $moved
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "pin plan: no clear place near x $x for [lmap member $members {lindex $member 1}]"
    }
    foreach member $members along $positions {
      dict lappend ::taken $edge $along
      place_pin -pin_name [lindex $member 1] -layer $layer -location [edge_location $edge $along] \
        -force_to_die_boundary
    }
    if {$count > 1} {
      incr shared
    }
  }
  puts "Placed [llength $names] $edge pins at their lane pins, $shared x positions shared"
}

# Place pins by plan
suppress_message PPL 70
foreach entry $pin_plan {
  lassign $entry edge from to patterns
  if {$from eq "block"} {
    place_sharing $edge [port_names $patterns]
  } else {
    spread_pins $edge $from $to [port_names $patterns]
  }
}

# Check every port is placed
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
