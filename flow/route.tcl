# Routing

source [file dirname [info script]]/load.tcl

# Time the ports against the built tree
set ::clock_tree_built 1
load_checkpoint cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer

# Keep the edge bands clear of the level's own wiring
# The top reaches a pin along the pin's track through a band that its view of
# this level leaves open, so nothing but the pins may be drawn there.
if {[info exists pin_band_depth]} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $pin_layer_ns]
  foreach edge {S N} {
    set gaps {}
    foreach bterm [$block getBTerms] {
      set box [$bterm getBBox]
      set on_edge [expr {$edge eq "S" ? [$box yMin] <= [$die yMin] : [$box yMax] >= [$die yMax]}]
      if {$on_edge && [$box dx] < [$box dy]} {
        lappend gaps [list [expr {[$box xMin] - round($pin_band_margin * $scale)}] \
          [expr {[$box xMax] + round($pin_band_margin * $scale)}]]
      }
    }
    set depth [expr {round($pin_band_depth * $scale)}]
    set y0 [expr {$edge eq "S" ? [$die yMin] : [$die yMax] - $depth}]
    set y1 [expr {$edge eq "S" ? [$die yMin] + $depth : [$die yMax]}]
    set x [$die xMin]
    set count 0
    foreach gap [lsort -integer -index 0 $gaps] {
      lassign $gap low high
      if {$low > $x} {
        odb::dbObstruction_create $block $layer $x $y0 $low $y1
        incr count
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block $layer $x $y0 [$die xMax] $y1
      incr count
    }
    puts "Kept the $edge band of $pin_layer_ns clear with $count obstructions"
  }
}

# Route globally
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_setup "global route, before repair"
report_hold "global route, before repair"

# Repair before detailed routing
# route_repair_parasitics names the parasitics of this repair (settings).
# On the global routes, the routes of the nets that legalization moves are
# made again.
if {$route_repair_parasitics eq "global_routing"} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  connect_supplies
} else {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  connect_supplies
  global_route -start_incremental
  global_route -end_incremental
}
estimate_parasitics -global_routing
report_setup "global route"
report_hold "global route"
save_checkpoint global_route

# Releases 1.0 to 3.0 routed in detail with placement estimates loaded, and
# the detailed router's order of nets reads the timing, so they keep them.
if {$route_repair_parasitics eq "placement"} {
  estimate_parasitics -placement
}

# Route in detail
set_extraction_rules_file $platform/rcx_patterns.rules
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair on the extracted wires, by the layout tool's hook
source $::env(ROUTED_REPAIR_HOOK)
routed_stage_repair 3 0 [expr {$hold_margin / 2.0}]
connect_supplies
save_checkpoint routed
