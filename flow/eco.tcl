# Functional ECO on a routed database

source [file dirname [info script]]/load.tcl

# Read the views of the ECO'd blocks
# A top under ECO holds its blocks as the blocks' own ECO'd views.
if {[info exists ::env(ECO_BLOCK_DIR)]} {
  set block_lefs [string map [list $results/../rxbuf_lane/ $::env(ECO_BLOCK_DIR)/] $block_lefs]
  set block_libs [string map [list $results/../rxbuf_lane/ $::env(ECO_BLOCK_DIR)/] $block_libs]
}
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
source $::env(ECO_PLAN)
puts "eco: plan with [llength $eco_cells] cells and [llength $eco_rewires] rewired pins"

# Time the start
estimate_parasitics -placement
puts "== start: setup and hold at $corner (placement estimate)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record the start's cells
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Free the fill sites
remove_fillers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name not found"
  }
  return $inst
}

# Create the new nets and cells
set touched [dict create]
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name already exists"
  }
  odb::dbNet_create $block $name
}
set db [ord::get_db]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    set net [find_net $net_name]
    $iterm connect $net
    dict set touched $net_name 1
  }
}

# Rewire the changed register inputs
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  puts "eco: $inst_name/$pin moved from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

# Remove the gates left without loads
# Only logic is swept: registers, clock gates, blocks and physical cells stay.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set outputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend outputs $net
          if {[has_loads $net]} {
            set dead 0
          }
        }
      }
    }
    if {!$dead || [llength $outputs] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set changed 1
  }
}
puts "eco: [llength $removed] gates without loads removed"
set file [open $results/eco_removed.txt w]
puts $file [join $removed "\n"]
close $file

# Place the new cells beside what they connect to
# Every start cell is locked, so legalization moves only the new ones.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set site [lindex [$block getRows] 0]
foreach pass {1 2} {
  foreach cell $eco_cells {
    set inst [find_inst [lindex $cell 0]]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach cell $eco_cells {
  if {![[find_inst [lindex $cell 0]] isPlaced]} {
    error "eco: [lindex $cell 0] has no placed neighbour"
  }
}
detailed_placement
check_placement -verbose
foreach cell $eco_cells {
  set inst [find_inst [lindex $cell 0]]
  lassign [$inst getLocation] x y
  puts "eco: [lindex $cell 0] [[$inst getMaster] getName] at [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
connect_supplies

# Route the touched nets again
set touched_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend touched_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched_nets] nets to route again"
set file [open $results/eco_nets.txt w]
puts $file [join [lsort [lmap net $touched_nets {$net getName}]] "\n"]
close $file
global_route -end_incremental
set_extraction_rules_file $platform/rcx_patterns.rules
detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new wires
foreach round {1 2 3} {
  set violations [check_antennas]
  puts "eco: antenna round $round, $violations nets in violation"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows again
filler_placement $fill_masters
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $results/final_drc.rpt

# Time the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "== eco: setup and hold at $corner (extracted)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_cell_*]] -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_cell_*]] -digits 1

# Write the ECO'd database
save_checkpoint final
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
puts "eco: done"
