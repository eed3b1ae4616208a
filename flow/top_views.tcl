# Top abstract

set abstract_source final
source [file join [file dirname [file normalize [info script]]] abstract.tcl]

# Return the shapes of nets without a port on a layer within reach of the edge
proc edge_wiring {layer reach} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set inner [list [expr {[$die xMin] / $scale + $reach}] [expr {[$die yMin] / $scale + $reach}] \
    [expr {[$die xMax] / $scale - $reach}] [expr {[$die yMax] / $scale - $reach}]]
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || $layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set rect [list [expr {[$shape xMin] / $scale}] [expr {[$shape yMin] / $scale}] \
        [expr {[$shape xMax] / $scale}] [expr {[$shape yMax] / $scale}]]
      lassign $rect x0 y0 x1 y1
      lassign $inner ix0 iy0 ix1 iy1
      if {$x0 > $ix0 && $y0 > $iy0 && $x1 < $ix1 && $y1 < $iy1} {
        continue
      }
      lappend found $rect
    }
  }
  return $found
}

# Return a supply's straps on a layer
proc supply_straps {name layer} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
          [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
      }
    }
  }
  return $found
}

if {$corner eq "SS"} {
  set path $views/$design.lef
  set file [open $path]
  set text [read $file]
  close $file
  set obstruction_at [string first "\n  OBS\n" $text]
  set head [string range $text 0 [expr {$obstruction_at - 1}]]
  set obstruction [string range $text $obstruction_at end]

  # Cover the top's own wiring in the pin bands again
  # Unlike the lane, the top keeps no band along its edges free of its own
  # wiring, so the nets without a port that pass through an opened band would
  # short the chip's wires. Their shapes within 1 um of the edge are put back
  # into the obstruction. Wires of a port's own net stay open.
  foreach layer {M4 M5} {
    set shapes [edge_wiring $layer 1.0]
    set lines ""
    foreach rect $shapes {
      append lines [format "     RECT  %.4f %.4f %.4f %.4f ;\n" {*}$rect]
    }
    set at [string first "LAYER $layer ;\n" $obstruction]
    if {$at < 0} {
      error "no obstruction on $layer in $path"
    }
    set at [expr {$at + [string length "LAYER $layer ;\n"]}]
    set obstruction "[string range $obstruction 0 [expr {$at - 1}]]$lines[string range $obstruction $at end]"
    puts "Covered [llength $shapes] shapes of the top's own wiring along the edges on $layer"
  }

  # Give the chip the M8 straps as supply pins
  # The signals stop at M7, so M8 and M9 hold only the supply mesh. Their
  # obstructions are dropped, and the M8 straps join the M9 pins, so the chip
  # can reach the mesh on either layer and route between its straps.
  foreach layer {M8 M9} {
    if {![regsub "\\s+LAYER $layer ;\\n\\s+RECT \[^\\n\]*\\n" $obstruction "\n" obstruction]} {
      error "no obstruction on $layer in $path"
    }
  }
  foreach name {VDD VSS} {
    set straps [supply_straps $name M8]
    if {[llength $straps] == 0} {
      error "$name has no M8 strap"
    }
    set lines "      LAYER M8 ;\n"
    foreach rect $straps {
      append lines [format "        RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
    set end "    END\n  END $name"
    set at [string first $end $head]
    if {$at < 0} {
      error "no pin $name in $path"
    }
    set head "[string range $head 0 [expr {$at - 1}]]$lines[string range $head $at end]"
    puts "Added [llength $straps] M8 straps to pin $name"
  }

  # Drop the rail ends on M1 and M2 from the supply pins
  # They lie under the obstruction at the edge, and the chip reaches the
  # supplies on M8 and M9 only.
  foreach name {VDD VSS} {
    set from [string first "\n  PIN $name\n" $head]
    set to [string first "\n  END $name" $head $from]
    if {$from < 0 || $to < 0} {
      error "no pin $name in $path"
    }
    set pin [string range $head $from $to]
    set dropped [regsub -all {      LAYER M[12] ;\n(        RECT [^\n]*\n)*} $pin "" pin]
    set head "[string range $head 0 [expr {$from - 1}]]$pin[string range $head [expr {$to + 1}] end]"
    puts "Dropped $dropped rail layers from pin $name"
  }

  set file [open $path w]
  puts -nonewline $file "$head$obstruction"
  close $file
  puts "Abstract: [regexp -all -line {^  PIN } $head] pins in $path"
}
