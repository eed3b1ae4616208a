# Synthesis of one level

lassign $argv level
set options [lrange $argv 1 end]
set out [dict get $options out]
puts "synth: $level into $out"

# Read the libraries, cells first and macros last
read_liberty {*}[dict get $options libs]

# Map flops only to cells with a scan twin
# DFFHQN becomes SDFH after the floorplan. DFFHQx4 and the falling-edge flops
# have no twin, latches are left to scan stitching, and clock gates come only
# from the wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Read the sources
set sources {}
foreach box [dict get $options blackboxes] {
    lappend sources -blackbox $box
}
foreach parameter [dict get $options parameters] {
    lappend sources -parameter $parameter
}
read_rtl -top $level {*}$sources {*}[dict get $options rtl]
set_thread_count [dict get $options threads]

# Keep every register of the source, as stored
# Registers that are constant or equal from reset would otherwise be joined,
# which the netlist-to-RTL check can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the functional constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Keep the instantiated kit cells and blocks as placed
set placed [get_cells -hierarchical -filter {ref_name != register}]
puts "synth: [llength $placed] instantiated cells kept"
set_dont_touch $placed

# Time port budgets from the registers' clock edge
# Sign-off counts port delays from the registers' mean clock arrival. Without a
# given latency, synthesis would count them from the clock port and hand every
# port path the depth of an estimated tree.
set_clock_latency 0 [all_clocks]

# Clock the regional gates ahead of their registers
# The clock plan puts each gate about 155 ps (its own delay and the subtree
# below it) before the leaves, and its enable must allow for that. The gated
# leaves themselves stay level with the others.
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*}] {
    set_clock_latency -155 [get_pins [get_full_name $gate]/CLK]
    set_clock_latency 0 [get_pins [get_full_name $gate]/GCLK]
}

# Leave layout a margin
# Cells are derated 5% beyond sign-off's late derate, which buys back what
# placement and repair lose on the longest paths for about 1% of area.
set_timing_derate -late -cell_delay 1.10

# Synthesize
synthesize -effort high -stages $out/stages

# Write the netlist, then report at sign-off's derate
write_netlist $out/synth.v
set_timing_derate -late -cell_delay 1.05
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 -format end > $out/synth_endpoints.txt
report_checks -path_count 3 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt

# Count cells by kind and threshold voltage
set counts [dict create all 0 flops 0 async 0 macros 0 blocks 0 LVT 0 RVT 0 SLVT 0 other 0]
set area [dict create all 0.0 flops 0.0 macros 0.0]
set strays {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set size [get_property $cell area]
    if {$size eq ""} {
        dict incr counts blocks
        continue
    }
    if {[string match fakeram* $master]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $size}]
    }
    dict incr counts all
    dict set area all [expr {[dict get $area all] + $size}]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts flops
        dict set area flops [expr {[dict get $area flops] + $size}]
    }
    if {[string match DFFASRHQN* $master]} {
        dict incr counts async
        if {![regexp {_sync\.(first|second)_stage} [get_full_name $cell]]} {
            lappend strays [get_full_name $cell]
        }
    }
    switch -regexp -- $master {
        {_SL$} { dict incr counts SLVT }
        {_L$} { dict incr counts LVT }
        {_R$} { dict incr counts RVT }
        default { dict incr counts other }
    }
}

# Write the summary
set report [open $out/synth_summary.txt w]
puts $report "level $level"
puts $report "parameters [dict get $options parameters]"
puts $report "cells [dict get $counts all]"
puts $report "macros [dict get $counts macros]"
puts $report "blocks [dict get $counts blocks]"
puts $report "area_um2 [format %.1f [dict get $area all]]"
puts $report "macro_area_um2 [format %.1f [dict get $area macros]]"
puts $report "flops [dict get $counts flops]"
puts $report "flop_area_um2 [format %.1f [dict get $area flops]]"
puts $report "async_flops [dict get $counts async]"
puts $report "worst_setup_slack_ps [format %.1f [worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
foreach flavour {LVT RVT SLVT other} {
    set share [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts all])}]
    puts $report "[string tolower $flavour]_cells [dict get $counts $flavour] ([format %.1f $share]%)"
}
close $report
puts "synth: [dict get $counts all] cells, [dict get $counts flops] flops, worst slack [format %.1f [worst_slack -max]] ps"

# Stop on asynchronous flops outside the synchronizers
if {[llength $strays]} {
    puts "synth: asynchronous-reset flops outside a synchronizer: [lrange $strays 0 9]"
    exit 1
}
