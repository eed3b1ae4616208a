# Metal-only change on the routed release 2.1 top (release 2.2)

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/metal_eco_cells.tcl

set flow_sdc [file normalize $flow_dir/../constraints/grade/${design}_flow.sdc]
foreach name {CORE_PERIOD_PS METAL_ECO_START METAL_ECO_BLOCK_DIR} {
  if {![info exists ::env($name)]} {
    error "metal eco: $name is not set"
  }
}
set block_lefs [string map [list $results/../rxbuf_lane/ $::env(METAL_ECO_BLOCK_DIR)/] $block_lefs]
set block_libs [string map [list $results/../rxbuf_lane/ $::env(METAL_ECO_BLOCK_DIR)/] $block_libs]
set ::clock_tree_built 1
read_libraries
read_db $::env(METAL_ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $metal_eco_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]

# Timing and shares
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}
proc report_timing_state {title} {
  puts "== $title: setup and hold, worst over [join $::corners {, }]"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
proc report_cells {title} {
  set area 0.0
  set cells 0
  set dbu [$::block getDbUnitsPerMicron]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "metal eco: %s: %d standard cells, cell area %.1f um2" $title $cells $area]
  report_power -corner [lindex $::corners 0] -digits 4
}

# Wires of a net, shape by shape
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $shapes]
}

# Record the start: every cell, fill included, and every net's wires
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_wires [$net getName] [wire_shapes $net]
  }
}
puts "metal eco: start has [dict size $start_cells] cells and [dict size $start_wires] signal and clock nets"

time_extracted metal_start
report_timing_state "start"
report_cells "start"

# Check the list before anything changes
set used_cells [dict create]
set moved_pins {}
foreach {cell pin name} $metal_eco_connections {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "metal eco: pin $cell/$pin not found"
  }
  if {[string match spare_* $cell]} {
    dict set used_cells $cell 1
  } else {
    lappend moved_pins $cell/$pin
  }
  if {[$block findNet $name] eq "NULL" && $name ni $metal_eco_new_nets} {
    error "metal eco: net $name is neither in the netlist nor new"
  }
}
if {[llength $moved_pins] != 1} {
  error "metal eco: [llength $moved_pins] pins of release 2.1 cells move ([join $moved_pins {, }]); one load moves"
}
foreach cell [dict keys $used_cells] {
  foreach iterm [[$block findInst $cell] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact [lmap {c p n} $metal_eco_connections {expr {"$c/$p"}}] $cell/[$mterm getName]] < 0} {
      error "metal eco: pin $cell/[$mterm getName] of a used spare cell is not in the list"
    }
  }
}
puts "metal eco: [dict size $used_cells] spare cells used ([join [lsort [dict keys $used_cells]] {, }]),\
  one load moved ($moved_pins)"

# Changes from here on are routed incrementally
set_global_routing_layer_adjustment $metal_eco_layers $route_layer_adjustment
global_route -start_incremental

# Create the new nets
foreach name $metal_eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: new net $name already exists"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# Cut each used pin from its old net and connect it
set changed_nets [dict create]
foreach {cell pin name} $metal_eco_connections {
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[string match spare_* $cell] && [$iterm isInputSignal] && ![string match spare_*_tie_lo [$old getName]]} {
      error "metal eco: spare input $cell/$pin is on [$old getName], not on its tie net"
    }
    if {[string match spare_* $cell] && [$iterm isOutputSignal]} {
      error "metal eco: spare output $cell/$pin is not open"
    }
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {[$net isDoNotTouch]} {
    error "metal eco: net $name is marked do-not-touch"
  }
  $iterm connect $net
  dict set changed_nets $name 1
  puts "metal eco: $cell/$pin [expr {$old eq "NULL" ? "(open)" : "from [$old getName]"}] to $name"
}
foreach name $metal_eco_released_nets {
  if {![dict exists $changed_nets $name]} {
    error "metal eco: released net $name lost no pin"
  }
}

# Route the changed nets whole
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    error "metal eco: clock net $name would change"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [dict size $changed_nets] changed nets: [join [lsort [dict keys $changed_nets]] {, }]"
global_route -end_incremental

# Hold every other net's wires as they are. The detailed router takes special
# nets' wires as fixed, so the other nets are special during the route; with
# them left regular, it took up the wires of two neighbours.
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
puts "metal eco: [llength $held] other nets held as special during the route"
detailed_route -output_drc $results/metal_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $held {
  $net clearSpecial
}
set violations [check_antennas]
puts "metal eco: $violations nets with antenna violations"
detailed_route -check_only -output_drc $results/final_drc.rpt

# Every cell kept: same master, place and orientation, fill included
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal eco: the cell count changed from [dict size $start_cells] to [llength [$block getInsts]]"
}
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: cell $name was removed"
  }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $record} {
    error "metal eco: cell $name changed from $record"
  }
}
puts "metal eco: all [dict size $start_cells] cells kept their masters, places and orientations"

# Wires: no clock net changed, no changed net below V1
set bottom_level [[$tech findLayer [lindex [split $metal_eco_layers -] 0]] getRoutingLevel]
set low_wires {}
foreach name [dict keys $changed_nets] {
  foreach shape [wire_shapes [$block findNet $name]] {
    set layer [$tech findLayer [lindex $shape 0]]
    if {$layer ne "NULL"} {
      set level [$layer getRoutingLevel]
    } else {
      set level [[[$tech findVia [lindex $shape 0]] getTopLayer] getRoutingLevel]
    }
    if {$level < $bottom_level} {
      lappend low_wires "$name [lindex $shape 0]"
    }
  }
}
if {[llength $low_wires] > 0} {
  error "metal eco: wires below V1: [join [lsort -unique $low_wires] {, }]"
}
set taken_signal {}
set taken_clock {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict exists $changed_nets $name]} {
    continue
  }
  if {[wire_shapes $net] ne [dict get $start_wires $name]} {
    if {[$net getSigType] eq "CLOCK"} {
      lappend taken_clock $name
    } else {
      lappend taken_signal $name
    }
  }
}
puts "metal eco: other signal nets whose wires changed: [llength $taken_signal] ([join [lsort $taken_signal] {, }])"
if {[llength $taken_clock] > 0} {
  error "metal eco: clock nets whose wires changed: [join [lsort $taken_clock] {, }]"
}
puts "metal eco: no clock net changed"

# Each new via to a pin keeps its M1 pad inside that pin's M1 shapes
proc pin_boxes {iterm layer} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}
set pad_layer [[$tech findRoutingLayer [expr {$bottom_level - 1}]] getName]
set pads 0
set outside {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set pin_shapes {}
  foreach iterm [$net getITerms] {
    lappend pin_shapes {*}[pin_boxes $iterm $pad_layer]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      error "metal eco: net $name holds a via that is not the technology's"
    }
    set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
    set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $pad_layer} {
        continue
      }
      set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      incr pads
      set inside 0
      lassign $pad px0 py0 px1 py1
      foreach pin $pin_shapes {
        lassign $pin x0 y0 x1 y1
        if {$px0 >= $x0 && $py0 >= $y0 && $px1 <= $x1 && $py1 <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend outside "$name at $px0 $py0"
      }
    }
  }
}
if {[llength $outside] > 0} {
  error "metal eco: $pad_layer pads outside their pins' shapes: [join $outside {, }]"
}
puts "metal eco: all $pads $pad_layer via pads of the changed nets lie inside pin shapes"

# Records of the stage
set file [open $results/metal_eco_changes.txt w]
puts $file "# Changes of the metal-only stage against the start, written by flow/metal_eco.tcl"
puts $file "used_cells [lsort [dict keys $used_cells]]"
puts $file "moved_load $moved_pins"
puts $file "new_nets [lsort $metal_eco_new_nets]"
puts $file "changed_nets [lsort [dict keys $changed_nets]]"
puts $file "other_signal_nets_rerouted [lsort $taken_signal]"
puts $file "clock_nets_rerouted [lsort $taken_clock]"
close $file

# Time the result
time_extracted metal_final
report_timing_state "metal eco"
report_cells "result"

save_checkpoint final
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
puts "metal eco: done"
