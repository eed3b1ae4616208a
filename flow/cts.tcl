# Clock tree

source [file dirname [info script]]/load.tcl

load_checkpoint $cts_source
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# Take the SRAMs' clock pins off their nets
# The tree builder would clock the SRAMs on a tree of their own, well before
# the registers that talk to them, so they join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Build the trees
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
if {[llength [info procs clock_tree_nets]]} {
  set tree_nets [clock_tree_nets]
  puts "Building trees below [llength $tree_nets] nets: $tree_nets"
  lappend tree_options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]

# Hang each SRAM on the nearest leaf of its gate's tree
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

proc distance {iterm net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set from [$driver getBBox]
    }
  }
  set to [$iterm getBBox]
  return [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
}

foreach entry $macro_clocks {
  lassign $entry iterm gated_net
  set best ""
  foreach leaf [leaf_nets $gated_net] {
    if {$best eq "" || [distance $iterm $leaf] < [distance $iterm $best]} {
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$gated_net getName] for [[$iterm getInst] getName]"
  }

  # Drive the SRAM from a buffer beside the leaf's own, so the leaf keeps its load
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set sram [$iterm getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set pin [$iterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]/clk on its own buffer beside [$leaf_buffer getName]"
}
detailed_placement

# Match the branches below the taps
if {[llength [info procs balance_clock_branches]]} {
  if {[catch {balance_clock_branches} message]} {
    puts $::errorInfo
    error $message
  }
}

# Time the ports against the built tree
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_setup "clock tree, before repair"

# Repair setup, then hold at the fast corner
# Keep the tree as built: the repair would otherwise skew it for slack.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew -digits 1
report_setup "clock tree"
report_hold "clock tree"
report_design_area

save_checkpoint cts
