# Gating, utilization and threshold voltage shares of a layout

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/clock_sinks.tcl

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set clock_ports {core_clk fe_clk ring_clk}

if {![file exists $layout]} {
  error "layout $layout not found"
}

# Read the slow libraries and the layout
puts "layout shares: reading $layout"
foreach flavor $vt_flavors {
  foreach {group date} $kit_lib_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/$sram_master.lib
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  error "$layout holds [$block getName], not $level"
}

proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Sort the instances and add up their areas
# Fill and decap cells are spacers and are not counted. Taps are counted in the
# area but not among the cells whose threshold voltage is shared out.
set count [dict create cells 0 slvt_cells 0 taps 0 fill_cells 0 srams 0 blocks 0]
set area [dict create cells 0.0 srams 0.0 blocks 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    if {$name eq $sram_master} {
      dict incr count srams
      dict incr count cells
      dict set area srams [expr {[dict get $area srams] + [area_of $master]}]
    } elseif {$name eq $lane_master} {
      dict incr count blocks
      dict set area blocks [expr {[dict get $area blocks] + [area_of $master]}]
    } else {
      error "macro [$inst getName] ($name) is neither an SRAM nor a lane"
    }
  } elseif {$type eq "CORE_SPACER"} {
    dict incr count fill_cells
  } elseif {[$master isCore]} {
    dict set area cells [expr {[dict get $area cells] + [area_of $master]}]
    if {$type eq "CORE_WELLTAP"} {
      dict incr count taps
    } else {
      dict incr count cells
      if {[string match *_SL $name]} {
        dict incr count slvt_cells
      }
    }
  } else {
    error "[$inst getName] ($name) is of type $type, which no share counts"
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Widen the core on request
# A probe measures the layout as if its core were wider by this many um, with
# the same cells, to see the utilization band fail.
set widen 0.0
if {[info exists ::env(SHARES_WIDEN_UM)] && $::env(SHARES_WIDEN_UM) ne ""} {
  set widen $::env(SHARES_WIDEN_UM)
  set core_area [expr {$core_area + $widen * [$core dy] / $dbu}]
  puts [format "layout shares: core widened by %.2f um to %.1f um2" $widen $core_area]
}
set counted_area [expr {$core_area - [dict get $area blocks]}]
set used [expr {[dict get $area cells] + [dict get $area srams]}]
puts [format "layout shares: %d cells, %d taps, %d SRAMs, %d lanes, %d fill cells" \
  [dict get $count cells] [dict get $count taps] [dict get $count srams] \
  [dict get $count blocks] [dict get $count fill_cells]]

# Trace the clocks to count the gated registers
# Spare flops count as registers of their clock and are also counted apart,
# so that the gating share can be given without them. A register behind a
# local gate counts as gated by the regional gate above it, and is also
# counted apart.
puts "layout shares: tracing $clock_ports"
set gating [dict create core_flops 0 gated_core_flops 0 gated_srams 0 \
  spare_flops 0 spare_core_flops 0 gated_spare_core_flops 0]
set local_gating [dict create local_core_flops 0 local_srams 0 local_other_flops 0]
foreach sink [trace_clock_sinks $clock_ports] {
  lassign $sink pin port region kind local
  if {$local ne ""} {
    if {$kind eq "sram"} {
      dict incr local_gating local_srams
    } elseif {$kind in {flop spare} && $port eq "core_clk"} {
      dict incr local_gating local_core_flops
    } elseif {$kind in {flop spare}} {
      dict incr local_gating local_other_flops
    }
  }
  if {$kind eq "spare"} {
    dict incr gating spare_flops
  }
  if {$kind in {flop spare} && $port eq "core_clk"} {
    dict incr gating core_flops
    if {$kind eq "spare"} {
      dict incr gating spare_core_flops
    }
    if {$region ne "ungated"} {
      dict incr gating gated_core_flops
      if {$kind eq "spare"} {
        dict incr gating gated_spare_core_flops
      }
    }
  }
  if {$kind eq "sram" && $region ne "ungated"} {
    dict incr gating gated_srams
  }
}

# Write the figures
set out [open $::env(SHARES_OUT) w]
puts $out "level $level"
puts $out "layout $layout"
puts $out [format "core_area_um2 %.3f" $core_area]
puts $out [format "widened_um %.3f" $widen]
puts $out [format "outline_area_um2 %.3f" [dict get $area blocks]]
puts $out [format "counted_area_um2 %.3f" $counted_area]
puts $out [format "cell_area_um2 %.3f" [dict get $area cells]]
puts $out [format "sram_area_um2 %.3f" [dict get $area srams]]
puts $out [format "utilization_pct %.2f" [expr {100.0 * $used / $counted_area}]]
foreach key {cells slvt_cells taps fill_cells srams blocks} {
  puts $out "$key [dict get $count $key]"
}
foreach key {core_flops gated_core_flops gated_srams spare_flops spare_core_flops gated_spare_core_flops} {
  puts $out "$key [dict get $gating $key]"
}
if {[dict size $::local_gate_regions] > 0} {
  puts $out "local_gates [dict size $::local_gate_regions]"
  dict for {key value} $local_gating {
    puts $out "$key $value"
  }
}
close $out
puts [format "layout shares: %s utilization %.2f%%, %d of %d core_clk flops gated" $level \
  [expr {100.0 * $used / $counted_area}] [dict get $gating gated_core_flops] [dict get $gating core_flops]]
if {[dict size $::local_gate_regions] > 0} {
  puts [format "layout shares: %d local gates, %d core_clk flops, %d SRAMs and %d other flops behind them" \
    [dict size $::local_gate_regions] [dict get $local_gating local_core_flops] \
    [dict get $local_gating local_srams] [dict get $local_gating local_other_flops]]
}
if {[dict get $gating spare_flops] > 0} {
  puts [format "layout shares: %d spare flops, %d of them on core_clk, %d of those gated" \
    [dict get $gating spare_flops] [dict get $gating spare_core_flops] [dict get $gating gated_spare_core_flops]]
}
