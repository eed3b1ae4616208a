# Timing ECO of the speed grade on a routed database
#
# Release 2.0 takes the routed release 1.1 top and closes it at the grade's
# core_clk period: threshold-voltage swaps and sizing on the late paths, with
# the clock tree, the ports, the pins and the outline left as they are, then
# hold repair at FF over both modes' clocks, and the touched nets routed again.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/grade.tcl

# The grade's constraints, with core_clk at the configuration's period
set flow_sdc [file normalize $flow_dir/../constraints/grade/${design}_flow.sdc]
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "grade eco: CORE_PERIOD_PS is not set"
}

# Read the blocks' views of the grade
if {[info exists ::env(ECO_BLOCK_DIR)]} {
  set block_lefs [string map [list $results/../rxbuf_lane/ $::env(ECO_BLOCK_DIR)/] $block_lefs]
  set block_libs [string map [list $results/../rxbuf_lane/ $::env(ECO_BLOCK_DIR)/] $block_libs]
}
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set_extraction_rules_file $platform/rcx_patterns.rules

set block [ord::get_db_block]

# Shares and power of the layout
proc vt_of {master} {
  if {[string match *_ASAP7_75t_SL $master]} { return SLVT }
  if {[string match *_ASAP7_75t_L $master]} { return LVT }
  if {[string match *_ASAP7_75t_R $master]} { return RVT }
  return other
}

proc report_shares {title} {
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set cells 0
  set area 0.0
  set scale [expr {double([$::block getDbUnitsPerMicron])}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    dict incr counts [vt_of [$master getName]]
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $scale / $scale}]
  }
  set core [$::block getCoreArea]
  puts [format "grade eco: %s: %d standard cells, RVT %d, LVT %d, SLVT %d (%.2f%%), cell area %.1f um2" \
    $title $cells [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}] $area]
  report_power -corner [lindex $::corners 0] -digits 4
}

proc report_timing_state {title} {
  puts "== $title: setup and hold, worst over [join $::corners {, }]"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 20 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
}

# Keep the clock tree
# Every net of a clock, every cell that drives one and every cell that it
# clocks (registers, latches, clock gates, SRAMs and lanes) stays as it is
# and where it is, so the trees keep their loads and wires, the trees below
# the gates keep their gate-to-leaf latency, and no register is clocked apart
# for slack. The cells are locked in place while the repair runs.
set clock_cells [dict create]
set kept_nets 0
set drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set drivers [$inst getName] 1
    }
    if {[dict exists $clock_cells [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# The wires of each clock net, and the nets below the regional gates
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
proc nets_below {net} {
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[nets_below [$output getNet]]
      }
    }
  }
  return $found
}
set clock_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_wires [$net getName] [wire_shapes $net]
  }
}
set gated_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL"} {
      foreach name [nets_below $gclk] {
        dict set gated_nets $name [$inst getName]
      }
    }
  }
}
puts "grade eco: [dict size $gated_nets] clock nets lie below the regional gates"
puts "grade eco: kept $kept_nets clock nets, the [dict size $drivers] cells that drive them and\
  [expr {[dict size $clock_cells] - [dict size $drivers]}] more that they clock, [dict size $clock_cells] in all"

# Extract the wires and time on them
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}

# Time the start
remove_fillers
time_extracted grade_eco_start
report_timing_state "start"
report_shares "start"

# Repair on the extracted wires
# The router's routed repair comes from the hook that ROUTED_REPAIR_HOOK
# names: it repairs setup with the grade's moves alone, then hold, routes the
# touched nets again and extracts, round by round. No step moves register
# clocks.
if {![info exists ::env(ROUTED_REPAIR_HOOK)]} {
  error "grade eco: ROUTED_REPAIR_HOOK is not set"
}
source $::env(ROUTED_REPAIR_HOOK)
routed_repair $grade_rounds $grade_setup_margin $grade_hold_margin $grade_moves
connect_supplies

# The clock tree must be the start's: every kept cell of the same master,
# place and orientation, then free to move again as before
dict for {name kept} $clock_cells {
  lassign $kept master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grade eco: clock cell $name was removed"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "grade eco: clock cell $name changed from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "grade eco: clock cell $name moved from $location to [$inst getLocation]"
  }
  $inst setPlacementStatus $status
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {![dict exists $clock_cells [[$iterm getInst] getName]]} {
        error "grade eco: [[$iterm getInst] getName] joined clock net [$net getName]"
      }
    }
  }
}
puts "grade eco: the [dict size $clock_cells] clock cells kept their masters and places"

# The trees below the gates must keep every wire; a net above them that the
# router took up again is named.
set rerouted {}
dict for {name shapes} $clock_wires {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    if {[dict exists $gated_nets $name]} {
      error "grade eco: clock net $name below [dict get $gated_nets $name] was routed again"
    }
    lappend rerouted $name
  }
}
puts "grade eco: every clock net below the gates kept its wires;\
  [llength $rerouted] above them routed again: [join $rerouted {, }]"

# Fill the rows again
filler_placement $fill_masters
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $results/final_drc.rpt

# Time the result
time_extracted grade_eco_final
report_timing_state "grade eco"
report_shares "grade eco"
report_clock_skew -digits 1

# Write the ECO'd database
save_checkpoint final
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
puts "grade eco: done"
