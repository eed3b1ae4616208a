# Lane abstract

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_libraries
read_db $results/$abstract_source.odb

# Read the constraints without the input drivers
# The timing model would count the driver of the clock port into every arc.
proc copy_without_drivers {path copy} {
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      copy_without_drivers [file join [file dirname $path] $name] $copy
    } elseif {![string match "*set_driving_cell*" $line]} {
      puts $copy $line
    }
  }
  close $source
}
set sdc $results/abstract_$corner.sdc
set copy [open $sdc w]
# Use the views' constraints, which keep one functional clock on each clock
# pin, so every check in the model stays related to the pin that clocks it.
# VIEWS_SDC names another release's file of them.
set views_sdc [file normalize $flow_dir/../constraints/${design}_views.sdc]
if {[info exists ::env(VIEWS_SDC)]} {
  set views_sdc $::env(VIEWS_SDC)
}
copy_without_drivers $views_sdc $copy
close $copy
read_sdc $sdc
# Leave the OCV derate to the top, which applies it to the model's arcs.
unset_timing_derate
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/$abstract_source.spef

set views $results/views
file mkdir $views
set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name $views/$view_name.lib
# Write the abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Open the obstructions at the signal pins
# The abstract covers each routing layer whole, pins included, so every wire
# of the top that reaches a pin would short the obstruction. Each signal pin
# gets a window as wide as its track allows and a little deeper than the pin.
proc bins_of {rect} {
  lassign $rect x0 y0 x1 y1
  set bins {}
  for {set i [expr {int(floor($x0 / 5.0))}]} {$i <= int(floor($x1 / 5.0))} {incr i} {
    for {set j [expr {int(floor($y0 / 5.0))}]} {$j <= int(floor($y1 / 5.0))} {incr j} {
      lappend bins $i,$j
    }
  }
  return $bins
}

proc add_rect {rect} {
  global rects bins next_rect
  set id [incr next_rect]
  set rects($id) $rect
  foreach bin [bins_of $rect] {
    dict lappend bins $bin $id
  }
}

proc subtract_window {window} {
  global rects bins
  lassign $window wx0 wy0 wx1 wy1
  set candidates {}
  foreach bin [bins_of $window] {
    if {[dict exists $bins $bin]} {
      lappend candidates {*}[dict get $bins $bin]
    }
  }
  foreach id [lsort -unique -integer $candidates] {
    if {![info exists rects($id)]} {
      continue
    }
    lassign $rects($id) x0 y0 x1 y1
    if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} {
      continue
    }
    unset rects($id)
    if {$wy0 > $y0} {
      add_rect [list $x0 $y0 $x1 $wy0]
    }
    if {$wy1 < $y1} {
      add_rect [list $x0 $wy1 $x1 $y1]
    }
    set low [expr {max($y0, $wy0)}]
    set high [expr {min($y1, $wy1)}]
    if {$wx0 > $x0} {
      add_rect [list $x0 $low $wx0 $high]
    }
    if {$wx1 < $x1} {
      add_rect [list $wx1 $low $x1 $high]
    }
  }
}

# Return the lane's own wiring on a layer inside a box, as obstructions
# Wires of a net are left out where they touch that net's own pin.
proc lane_metal {layer box} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  lassign $box bx0 by0 bx1 by1
  set found {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getBBox}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set x0 [expr {[$shape xMin] / $scale}]
      set y0 [expr {[$shape yMin] / $scale}]
      set x1 [expr {[$shape xMax] / $scale}]
      set y1 [expr {[$shape yMax] / $scale}]
      if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
        continue
      }
      set own 0
      foreach pin $pins {
        if {!($x1 < [$pin xMin] / $scale || $x0 > [$pin xMax] / $scale ||
              $y1 < [$pin yMin] / $scale || $y0 > [$pin yMax] / $scale)} {
          set own 1
        }
      }
      if {!$own} {
        lappend found [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
          [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
      }
    }
  }
  return $found
}

proc open_pin_windows {path side_margin depth_margin} {
  global rects bins next_rect
  set file [open $path]
  set text [read $file]
  close $file

  # Collect the shapes of every pin that is not a supply, by layer
  set windows [dict create]
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set supply 0
    } elseif {[regexp {^  END } $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {USE (POWER|GROUND)} $line]} {
      set supply 1
    } elseif {$pin ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && !$supply && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend windows $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # Cut each layer's obstruction around its pins
  set obstruction_at [string first "\n  OBS\n" $text]
  if {$obstruction_at < 0} {
    error "no obstruction in $path"
  }
  set obstruction [string range $text $obstruction_at end]
  dict for {layer shapes} $windows {
    if {![regexp "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;\\n" $obstruction whole ox0 oy0 ox1 oy1]} {
      error "no obstruction on $layer in $path"
    }
    array unset rects
    set bins [dict create]
    set next_rect 0
    add_rect [list $ox0 $oy0 $ox1 $oy1]
    # Open one band along each edge that holds pins, from the first pin to
    # the last and a little deeper than the pins. Windows cut for single pins
    # left slivers of obstruction between them that no wire could pass.
    set edges [dict create]
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$y0 <= 0.05} {
        set edge S
      } elseif {$y1 >= $oy1 - 0.05} {
        set edge N
      } elseif {$x0 <= 0.05} {
        set edge W
      } elseif {$x1 >= $ox1 - 0.05} {
        set edge E
      } else {
        error "pin shape $shape on $layer lies on no edge"
      }
      dict lappend edges $edge $shape
    }
    dict for {edge pins} $edges {
      set xs0 [lmap pin $pins {lindex $pin 0}]
      set ys0 [lmap pin $pins {lindex $pin 1}]
      set xs1 [lmap pin $pins {lindex $pin 2}]
      set ys1 [lmap pin $pins {lindex $pin 3}]
      set west [expr {[tcl::mathfunc::min {*}$xs0] - $side_margin}]
      set east [expr {[tcl::mathfunc::max {*}$xs1] + $side_margin}]
      set south [expr {[tcl::mathfunc::min {*}$ys0] - $side_margin}]
      set north [expr {[tcl::mathfunc::max {*}$ys1] + $side_margin}]
      switch $edge {
        S { set band [list $west $oy0 $east [expr {[tcl::mathfunc::max {*}$ys1] + $depth_margin}]] }
        N { set band [list $west [expr {[tcl::mathfunc::min {*}$ys0] - $depth_margin}] $east $oy1] }
        W { set band [list $ox0 $south [expr {[tcl::mathfunc::max {*}$xs1] + $depth_margin}] $north] }
        E { set band [list [expr {[tcl::mathfunc::min {*}$xs0] - $depth_margin}] $south $ox1 $north] }
      }
      subtract_window $band
      set inside [llength [lane_metal $layer $band]]
      puts "The $edge band on $layer holds $inside shapes of the lane's own wiring, left open"
    }
    set lines "    LAYER $layer ;\n"
    foreach id [lsort -integer [array names rects]] {
      append lines [format "     RECT  %.4f %.4f %.4f %.4f ;\n" {*}$rects($id)]
    }
    set obstruction [string map [list $whole $lines] $obstruction]
    puts "Opened [llength $shapes] pin windows on $layer, [array size rects] obstruction shapes"
  }

  set file [open $path w]
  puts -nonewline $file "[string range $text 0 [expr {$obstruction_at - 1}]]$obstruction"
  close $file
}

if {$corner eq "SS"} {
  open_pin_windows $views/$design.lef 0.3 0.1
}
puts "Wrote $views/$view_name.lib"
