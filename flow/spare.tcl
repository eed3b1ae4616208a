# Spare groups on a routed database (release 2.1)
#
# Takes a level's routed release 2.0 database and adds spare groups in free
# sites, with every 2.0 cell locked where it is: the fill comes out, the groups
# go into the gaps that a query of the rows finds near each chosen centre,
# each group's inputs are tied low by its own tie cell, each spare flop's
# clock pin joins the nearest leaf net of a tree, the tie nets are routed on
# M2 and M3 alone, the rows are filled again and the result is timed and
# written. Sites come from the placed registers and the rows' gaps, never
# from typed coordinates. The stage stops if a 2.0 cell moved or changed, if a
# clock cell changed, or if a tie net uses another layer; it lists every 2.0
# net whose wires the router changed.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spare_groups.tcl
if {[info exists ::env(SPARE_SETTINGS)]} {
  source $::env(SPARE_SETTINGS)
}

if {[info exists spare_flow_sdc]} {
  set flow_sdc $spare_flow_sdc
} else {
  set flow_sdc [file normalize $flow_dir/../constraints/grade/${design}_flow.sdc]
}
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "spare: CORE_PERIOD_PS is not set"
}
if {![info exists ::env(SPARE_START)]} {
  error "spare: SPARE_START is not set"
}
# A top reads the lane's views of the release
if {[info exists ::env(SPARE_BLOCK_DIR)]} {
  set block_lefs [string map [list $results/../rxbuf_lane/ $::env(SPARE_BLOCK_DIR)/] $block_lefs]
  set block_libs [string map [list $results/../rxbuf_lane/ $::env(SPARE_BLOCK_DIR)/] $block_libs]
}
set ::clock_tree_built 1
read_libraries
read_db $::env(SPARE_START)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_rc_layer
set_extraction_rules_file $platform/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu_of {value} { return [expr {round($value * $::dbu)}] }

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
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    dict incr counts [vt_of [$master getName]]
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$::block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "spare: %s: %d standard cells, RVT %d, LVT %d, SLVT %d (%.2f%%), cell area %.1f um2 of a core of %.1f um2" \
    $title $cells [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / $cells}] $area $core_area]
  report_power -corner [lindex $::corners 0] -digits 4
}

# The start
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare: the start already holds [$inst getName]"
  }
}

# Wires of every net, to name the nets that the router changes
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
set start_wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set start_wires [$net getName] [wire_shapes $net]
}

# Every 2.0 cell, with its master, place and orientation; all are locked
# while the groups go in.
set start_cells [dict create]
set fill_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set record [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {[string match FILLER* $master]} {
    dict set fill_cells [$inst getName] $record
  } else {
    dict set start_cells [$inst getName] $record
  }
}
puts "spare: start has [dict size $start_cells] cells and [dict size $fill_cells] fill cells"

# Time the start
time_extracted spare_start
report_timing_state "start"
report_shares "start"

# Registers and the leaf nets of the clock trees
# A register is a flop or latch of the cell library; clock gates, SRAMs and
# blocks are not. A leaf net is a clock net that reaches a register's clock
# pin; its region is the gate above it, or the clock port at its root.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]}]
}
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc region_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm ne ""} {
        return [$bterm getName]
      }
      error "spare: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    # a root cell whose inputs are not clock nets names its clock
    if {$input eq ""} {
      set name [$inst getName]
      regsub {_root$} $name {} name
      return $name
    }
    set net $input
  }
  error "spare: clock net [$net getName] lies too deep"
}
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers [list [$inst getName] {*}[centre_of $inst]]
  }
}
set leaf_sinks {}
set leaf_region [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend leaf_sinks [list [$net getName] $x $y]
        lappend sinks 1
      }
    }
  }
  if {[llength $sinks] > 0} {
    dict set leaf_region [$net getName] [region_of $net]
  }
}
puts "spare: [llength $registers] registers, [dict size $leaf_region] leaf nets"

# Avoided enables by the start's own slack
# Where the settings give spare_avoid_margin, every clock gate's enable and
# every block's spare_avoid_block_enable pin is timed, and those within the
# margin of the least setup slack are avoided.
if {[info exists spare_avoid_margin]} {
  set timed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set pin ENA
      set gate 1
    } elseif {[$master isBlock] && [$inst findITerm $spare_avoid_block_enable] ne "NULL"} {
      set pin $spare_avoid_block_enable
      set gate 0
    } else {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/$pin] slack_max]
    if {![string is double -strict $slack] || $slack > 1e20} {
      error "spare: enable [$inst getName]/$pin has no setup path"
    }
    lappend timed [list [$inst getName] $pin $gate $slack]
  }
  if {[llength $timed] == 0} {
    error "spare: no clock gate or block enable to time"
  }
  set timed [lsort -real -index 3 $timed]
  set least [lindex $timed 0 3]
  set spare_avoid_gates {}
  set spare_avoid_enables {}
  foreach entry $timed {
    lassign $entry name pin gate slack
    set avoided [expr {$slack <= $least + $spare_avoid_margin}]
    puts [format "spare: enable %s/%s has %.1f ps of setup slack%s" $name $pin $slack [expr {$avoided ? ", avoided" : ""}]]
    if {$avoided && $gate} {
      lappend spare_avoid_gates $name
    }
    if {$avoided} {
      lappend spare_avoid_enables $name/$pin
    }
  }
}

# Leaves of the registers that launch the avoided enables
# The walk goes back from each enable pin through the cells' inputs to the
# registers, and stops at ports and blocks.
proc launching_registers {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "spare: enable pin $inst_name/$pin_name not found"
  }
  set nets [list [[$inst findITerm $pin_name] getNet]]
  set seen [dict create]
  set found {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_register $driver]} {
        lappend found $driver
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $found
}
set avoided_leaves [dict create]
foreach name $spare_avoid_enables {
  set split [string last / $name]
  foreach inst [launching_registers [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $leaf_region [$net getName]]} {
        dict set avoided_leaves [$net getName] $name
      }
    }
  }
}
foreach leaf [dict keys $leaf_region] {
  if {[lsearch -exact $spare_avoid_gates [dict get $leaf_region $leaf]] >= 0} {
    dict set avoided_leaves $leaf [dict get $leaf_region $leaf]
  }
}
puts "spare: [dict size $avoided_leaves] leaf nets avoided: below [join $spare_avoid_gates {, }] or launching [join $spare_avoid_enables {, }]"

# Wires to keep groups off
# spare_keep_out names a block instance and a pin pattern; the nets into those
# pins, traced back through buffers and inverters to their registers, lend
# their wire shapes, widened by a group's radius, as places where no group
# goes if another site covers the same registers.
proc nets_back {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    if {[llength $inputs] == 1} {
      lappend found {*}[nets_back [lindex $inputs 0]]
    }
  }
  return $found
}
set keep_out_rects {}
if {[lindex $spare_keep_out 0] eq "slack"} {
  # Nets of the least-slack paths: every signal net on a setup path that
  # keeps less than the given slack at the start
  set limit [lindex $spare_keep_out 1]
  set keep_nets [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set keep_nets [$db_net getName] 1
    }
  }
  set margin [dbu_of $spare_group_radius]
  foreach name [dict keys $keep_nets] {
    foreach shape [dict get $start_wires $name] {
      lassign $shape layer x0 y0 x1 y1
      lappend keep_out_rects [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  puts "spare: keep-out from [dict size $keep_nets] nets of [llength $paths] paths below $limit ps, [llength $keep_out_rects] shapes"
} elseif {[llength $spare_keep_out] == 2} {
  lassign $spare_keep_out keep_inst keep_pins
  set keep_nets [dict create]
  foreach iterm [[$block findInst $keep_inst] getITerms] {
    if {[string match $keep_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach net [nets_back [$iterm getNet]] {
        dict set keep_nets [$net getName] 1
      }
    }
  }
  set margin [dbu_of $spare_group_radius]
  foreach name [dict keys $keep_nets] {
    foreach shape [dict get $start_wires $name] {
      lassign $shape layer x0 y0 x1 y1
      lappend keep_out_rects [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  puts "spare: keep-out from [dict size $keep_nets] nets into $keep_inst/$keep_pins, [llength $keep_out_rects] shapes"
}
proc in_keep_out {x y} {
  foreach rect $::keep_out_rects {
    lassign $rect x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Free sites
# The fill comes out; every other cell, block halo and placement blockage
# holds its sites, and the gaps between them in each row are free.
remove_fillers
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_base ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$row_base eq "" || $y < $row_base} {
    set row_base $y
  }
}
proc row_below {y} {
  return [expr {$::row_base + int(floor(($y - $::row_base) / double($::row_height))) * $::row_height}]
}
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
  for {set y [row_below $y0]} {$y < $y1} {incr y $::row_height} {
    dict lappend ::occupied $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
    set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
  }
  occupy $x0 $y0 $x1 $y1
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# gaps: row y -> list of {x0 x1 site_x0 site_width orient row}
set gaps [dict create]
set free_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
  set x [$box xMin]
  set row_x [$box xMin]
  foreach span $spans {
    lassign $span s0 s1
    if {$s1 <= $x || $s0 >= [$box xMax]} {
      continue
    }
    if {$s0 > $x} {
      dict lappend gaps $y [list $x $s0 $row_x $site_width [$row getOrient]]
      incr free_sites [expr {($s0 - $x) / $site_width}]
    }
    set x [expr {max($x, $s1)}]
  }
  if {$x < [$box xMax]} {
    dict lappend gaps $y [list $x [$box xMax] $row_x $site_width [$row getOrient]]
    incr free_sites [expr {([$box xMax] - $x) / $site_width}]
  }
}
puts "spare: [dict size $gaps] rows with gaps, $free_sites free sites"

# Changes from here on are routed incrementally
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental

# The cells of a group, widest first
set group_masters {}
foreach {cell count} $spare_cells {
  set master [$::db findMaster $cell$spare_flavor]
  if {$master eq "NULL"} {
    error "spare: no master $cell$spare_flavor"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_masters [list $cell $index $master [$master getWidth]]
  }
}
set group_masters [lsort -integer -decreasing -index 3 $group_masters]
set group_width 0
foreach entry $group_masters {
  incr group_width [lindex $entry 3]
}
puts [format "spare: a group is %d cells, %.3f um of row" [llength $group_masters] [um $group_width]]

# Fit a group around a centre: each cell in turn, widest first, goes to the
# legal site nearest the centre whose cell centre lies within the group's
# radius. Returns {cell index master x y orient} for each cell, or {} where
# the gaps near the centre are too few.
proc fit_group {cx cy} {
  set radius [dbu_of $::spare_group_radius]
  set free [dict create]
  set y_first [row_below [expr {$cy - $radius}]]
  for {set y $y_first} {$y <= $cy + $radius} {incr y $::row_height} {
    if {[dict exists $::gaps $y]} {
      dict set free $y [dict get $::gaps $y]
    }
  }
  set placed {}
  foreach entry $::group_masters {
    lassign $entry cell index master width
    set best {}
    dict for {y spans} $free {
      set dy [expr {$y + $::row_height / 2.0 - $cy}]
      if {abs($dy) > $radius} {
        continue
      }
      set half [expr {sqrt($radius * $radius - $dy * $dy)}]
      set position 0
      foreach span $spans {
        lassign $span x0 x1 row_x site_width orient
        # left edge range that keeps the cell in the gap and its centre in reach
        set low [expr {max($x0, $cx - $half - $width / 2.0)}]
        set high [expr {min($x1 - $width, $cx + $half - $width / 2.0)}]
        set want [expr {min(max($cx - $width / 2.0, $low), $high)}]
        set x [expr {$row_x + round(($want - $row_x) / double($site_width)) * $site_width}]
        if {$x < $low} { incr x $site_width }
        if {$x > $high} { set x [expr {$x - $site_width}] }
        if {$x >= $low && $x <= $high && $x >= $x0 && $x + $width <= $x1} {
          set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $y $position $x $orient]
          }
        }
        incr position
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best distance y position x orient
    set spans [dict get $free $y]
    lassign [lindex $spans $position] x0 x1 row_x site_width orient
    set pieces {}
    if {$x > $x0} { lappend pieces [list $x0 $x $row_x $site_width $orient] }
    if {$x + $width < $x1} { lappend pieces [list [expr {$x + $width}] $x1 $row_x $site_width $orient] }
    dict set free $y [lreplace $spans $position $position {*}$pieces]
    lappend placed [list $cell $index $master $x $y $orient]
  }
  return $placed
}
# Take a fitted group's sites out of the gaps
proc take_sites {placed} {
  foreach cell $placed {
    lassign $cell name index master x y orient
    set width [$master getWidth]
    set spans {}
    foreach span [dict get $::gaps $y] {
      lassign $span x0 x1 row_x site_width row_orient
      if {$x >= $x0 && $x + $width <= $x1} {
        if {$x > $x0} { lappend spans [list $x0 $x $row_x $site_width $row_orient] }
        if {$x + $width < $x1} { lappend spans [list [expr {$x + $width}] $x1 $row_x $site_width $row_orient] }
      } else {
        lappend spans $span
      }
    }
    dict set ::gaps $y $spans
  }
}
proc group_centre {placed} {
  set xs {}
  set ys {}
  foreach cell $placed {
    lassign $cell name index master x y orient
    lappend xs $x [expr {$x + [$master getWidth]}]
    lappend ys $y [expr {$y + $::row_height}]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# Register bins, for the distances of the cover
set bin_size [dbu_of 10.0]
set register_bins [dict create]
set index 0
foreach register $registers {
  lassign $register name x y
  dict lappend register_bins "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]" $index
  incr index
}
proc registers_within {cx cy reach} {
  set found {}
  set span [expr {int(ceil($reach / double($::bin_size)))}]
  set bx [expr {int($cx / $::bin_size)}]
  set by [expr {int($cy / $::bin_size)}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $::register_bins $i,$j]} {
        continue
      }
      foreach index [dict get $::register_bins $i,$j] {
        lassign [lindex $::registers $index] name x y
        if {hypot($x - $cx, $y - $cy) <= $reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# Site the groups
set core [$block getCoreArea]
set groups {}
set reach [dbu_of $spare_reach]
lassign $spare_siting siting count
if {$siting eq "along"} {
  # Evenly along the long axis at mid-height, each at the nearest centre
  # that fits, searched outwards along the axis and then across
  set horizontal [expr {[$core dx] >= [$core dy]}]
  for {set group 0} {$group < $count} {incr group} {
    if {$horizontal} {
      set cx [expr {[$core xMin] + ($group + 0.5) * [$core dx] / double($count)}]
      set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
    } else {
      set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
      set cy [expr {[$core yMin] + ($group + 0.5) * [$core dy] / double($count)}]
    }
    set placed {}
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10} {
      foreach across {0 4 -4 8 -8} {
        set offset [dbu_of [expr {0.5 * $step}]]
        set side [dbu_of [expr {0.5 * $across}]]
        set x [expr {$horizontal ? $cx + $offset : $cx + $side}]
        set y [expr {$horizontal ? $cy + $side : $cy + $offset}]
        set placed [fit_group $x $y]
        if {[llength $placed] > 0} {
          break
        }
      }
      if {[llength $placed] > 0} {
        break
      }
    }
    if {[llength $placed] == 0} {
      error "spare: no free sites for group $group near [um $cx] [um $cy]"
    }
    take_sites $placed
    lappend groups $placed
  }
} elseif {$siting eq "cover"} {
  # Greedy cover: candidate centres on a grid over the core; each round takes
  # the candidate that brings the most registers not yet within reach, where
  # its group fits, the keep-out's candidates only once the others are spent.
  # A candidate's reach is cut by the group's radius, since the fitted group's
  # centre may lie that far from it. A candidate has a register within the
  # flop's clock reach, so the flop's clock wire stays short.
  set step [dbu_of $spare_candidate_step]
  set clock_reach [dbu_of $spare_clock_reach]
  set cover_reach [dbu_of [expr {min($spare_cover_reach, $spare_reach - $spare_group_radius)}]]
  set candidates {}
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      set near [registers_within $x $y $cover_reach]
      if {[llength $near] > 0 && [llength [registers_within $x $y $clock_reach]] > 0} {
        lappend candidates [list $x $y [in_keep_out $x $y] $near]
      }
    }
  }
  puts "spare: [llength $candidates] candidate centres within reach of a register,\
    [llength [lsearch -all -index 2 $candidates 1]] of them on the keep-out"
  set uncovered [dict create]
  for {set index 0} {$index < [llength $registers]} {incr index} {
    dict set uncovered $index 1
  }
  set group_candidates {}
  foreach pass {0 1} {
    # lazy greedy: scores only fall, so a candidate whose fresh score still
    # beats every stale one is the best
    set queue {}
    foreach candidate $candidates {
      lassign $candidate x y keep near
      if {$keep != $pass} {
        continue
      }
      lappend queue [list [llength $near] $x $y $near]
    }
    set queue [lsort -integer -decreasing -index 0 $queue]
    while {[dict size $uncovered] > 0 && [llength $queue] > 0} {
      lassign [lindex $queue 0] stale x y near
      set fresh 0
      foreach index $near {
        if {[dict exists $uncovered $index]} {
          incr fresh
        }
      }
      if {$fresh == 0} {
        set queue [lrange $queue 1 end]
        continue
      }
      if {[llength $queue] > 1 && $fresh < [lindex $queue 1 0]} {
        set queue [lsort -integer -decreasing -index 0 [lreplace $queue 0 0 [list $fresh $x $y $near]]]
        continue
      }
      set queue [lrange $queue 1 end]
      set placed [fit_group $x $y]
      if {[llength $placed] == 0} {
        continue
      }
      lassign [group_centre $placed] gx gy
      if {$pass == 0 && [in_keep_out $gx $gy]} {
        continue
      }
      take_sites $placed
      lappend groups $placed
      lappend group_candidates [list $x $y $pass]
      foreach index $near {
        dict unset uncovered $index
      }
    }
  }
  if {[dict size $uncovered] > 0} {
    error "spare: [dict size $uncovered] registers are out of every group's reach"
  }
  # Drop a group whose registers all lie within reach of the others
  set dropped 0
  for {set group [expr {[llength $groups] - 1}]} {$group >= 0} {incr group -1} {
    set counts [dict create]
    set others {}
    for {set other 0} {$other < [llength $groups]} {incr other} {
      if {$other != $group} {
        lassign [lindex $group_candidates $other] gx gy
        foreach index [registers_within $gx $gy $cover_reach] {
          dict set counts $index 1
        }
      }
    }
    if {[dict size $counts] == [llength $registers]} {
      set groups [lreplace $groups $group $group]
      set group_candidates [lreplace $group_candidates $group $group]
      incr dropped
    }
  }
  puts "spare: cover of [llength $groups] groups, $dropped dropped as redundant,\
    [llength [lsearch -all -index 2 $group_candidates 1]] on the keep-out"
} else {
  error "spare: unknown siting $siting"
}

# Order the groups west to east, then south to north, and name them
set ordered {}
foreach placed $groups {
  lassign [group_centre $placed] gx gy
  lappend ordered [list $gx $gy $placed]
}
set ordered [lsort -real -index 1 $ordered]
set ordered [lsort -real -index 0 $ordered]

# Place the cells
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set spare_insts {}
set group 0
set group_records {}
foreach entry $ordered {
  lassign $entry gx gy placed
  foreach cell $placed {
    lassign $cell name index master x y orient
    set inst [odb::dbInst_create $block $master spare_${group}_${name}_${index}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_insts $inst
  }
  lappend group_records [list $group $gx $gy $placed]
  incr group
}
puts "spare: placed [llength $spare_insts] cells in [llength $group_records] groups"
check_placement -verbose

# Tie the inputs and clock the flops
proc nearest_leaf {x y} {
  set best {}
  set best_avoided {}
  foreach sink $::leaf_sinks {
    lassign $sink net sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {[dict exists $::avoided_leaves $net]} {
      if {$best_avoided eq "" || $distance < [lindex $best_avoided 1]} {
        set best_avoided [list $net $distance]
      }
    } elseif {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best ne "" && [lindex $best 1] <= [dbu_of $::spare_clock_reach]} {
    return $best
  }
  if {$best_avoided ne "" && ($best eq "" || [lindex $best_avoided 1] < [lindex $best 1])} {
    return $best_avoided
  }
  return $best
}
set tie_nets {}
set clocked_nets [dict create]
set records {}
foreach record $group_records {
  lassign $record group gx gy placed
  set tie [odb::dbNet_create $block spare_${group}_tie_lo]
  $tie setSigType SIGNAL
  lappend tie_nets $tie
  set flop ""
  foreach cell $placed {
    lassign $cell name index master x y orient
    set inst [$block findInst spare_${group}_${name}_${index}]
    if {$name eq $spare_tie_low} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie
        }
      }
      continue
    }
    if {$name eq $spare_tie_high} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        set flop $iterm
        continue
      }
      $iterm connect $tie
    }
  }
  if {$flop eq ""} {
    error "spare: group $group has no flop clock pin"
  }
  lassign [$flop getAvgXY] found fx fy
  lassign [nearest_leaf $fx $fy] leaf distance
  # the grade's ECO left its clock nets marked do-not-touch
  set leaf_net [$block findNet $leaf]
  set kept [$leaf_net isDoNotTouch]
  $leaf_net setDoNotTouch 0
  $flop connect $leaf_net
  $leaf_net setDoNotTouch $kept
  dict lappend clocked_nets $leaf [[$flop getInst] getName]
  set region [dict get $leaf_region $leaf]
  # The module of the nearest register names the group's place
  set nearest {}
  foreach register $registers {
    lassign $register name x y
    set d [expr {hypot($x - $gx, $y - $gy)}]
    if {$nearest eq "" || $d < [lindex $nearest 1]} {
      set nearest [list $name $d]
    }
  }
  regexp {^([^.]+)} [lindex $nearest 0] -> module
  set served [llength [registers_within $gx $gy $reach]]
  set keep [in_keep_out $gx $gy]
  lappend records [list $group [format %.3f [um $gx]] [format %.3f [um $gy]] $module $served $leaf $region \
    [format %.2f [um $distance]] $keep]
  puts [format "spare: group %d at %.2f %.2f near %s, %d registers within reach, flop on %s (%s) %.2f um from its nearest register pin%s" \
    $group [um $gx] [um $gy] $module $served $leaf $region [um $distance] [expr {$keep ? ", on the keep-out" : ""}]]
}
connect_supplies

# Reach of the groups
set worst 0.0
set worst_name ""
foreach register $registers {
  lassign $register name x y
  set nearest 1e18
  foreach record $group_records {
    lassign $record group gx gy
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
puts [format "spare: every one of %d registers lies within %.2f um of a group (the farthest %s), reach %.1f um" \
  [llength $registers] [um $worst] $worst_name $spare_reach]
if {$worst > $reach} {
  error "spare: $worst_name lies beyond the reach"
}

# Route the tie nets and the leaf nets that gained a flop
# The leaf nets lose their wires and are routed again whole; the tie nets are
# routed on the tie layers alone.
foreach leaf [dict keys $clocked_nets] {
  set wire [[$block findNet $leaf] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $spare_tie_layers -clock $clock_layers
global_route -end_incremental
detailed_route -output_drc $results/spare_route_drc.rpt -droute_end_iter 64 -verbose 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set violations [check_antennas]
puts "spare: $violations nets with antenna violations"

# The tie nets' layers
lassign [split $spare_tie_layers -] low_layer high_layer
set tech [$db getTech]
set low_level [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
set outside {}
foreach tie $tie_nets {
  foreach shape [wire_shapes $tie] {
    set name [lindex $shape 0]
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      # a via: its layers lie between the bottom's and the top's
      set via [$tech findVia $name]
      set levels {}
      foreach piece [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend levels [$piece getRoutingLevel]
      }
      if {[lindex $levels 1] > $high_level || [lindex $levels 0] < $low_level - 1} {
        lappend outside "[$tie getName] $name"
      }
    } elseif {[$layer getRoutingLevel] < $low_level || [$layer getRoutingLevel] > $high_level} {
      lappend outside "[$tie getName] $name"
    }
  }
}
if {[llength $outside] > 0} {
  error "spare: tie wires outside $spare_tie_layers: [join [lsort -unique $outside] {, }]"
}
puts "spare: the [llength $tie_nets] tie nets lie on $spare_tie_layers and the vias to their pins"

# Fill the rows again
filler_placement $fill_masters
connect_supplies
check_placement -verbose
detailed_route -check_only -output_drc $results/final_drc.rpt

# The 2.0 cells: same master, place and orientation
set moved {}
dict for {name record} $start_cells {
  lassign $record master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare: 2.0 cell $name was removed"
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "spare: 2.0 cell $name changed from $master at $location"
  }
  $inst setPlacementStatus $status
}
puts "spare: the [dict size $start_cells] cells of the start kept their masters and places"

# Fill that the groups replaced, or that changed
set fill_gone {}
set fill_changed {}
dict for {name record} $fill_cells {
  lassign $record master location orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend fill_gone $name
  } elseif {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    lappend fill_changed $name
  }
}
set fill_new 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] && ![dict exists $fill_cells [$inst getName]]} {
    incr fill_new
  }
}
puts "spare: fill: [llength $fill_gone] cells replaced by groups, [llength $fill_changed] changed, $fill_new new"

# Nets whose wires changed
set changed_signal {}
set changed_clock {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name]} {
    continue
  }
  if {[wire_shapes $net] ne [dict get $start_wires $name]} {
    if {[$net getSigType] eq "CLOCK"} {
      lappend changed_clock $name
    } else {
      lappend changed_signal $name
    }
  }
}
set unexpected_clock {}
foreach name $changed_clock {
  if {![dict exists $clocked_nets $name]} {
    lappend unexpected_clock $name
  }
}
puts "spare: clock nets routed again: [llength $changed_clock] ([join [lsort $changed_clock] {, }]),\
  [llength $unexpected_clock] without a spare flop ([join [lsort $unexpected_clock] {, }])"
puts "spare: 2.0 signal nets whose wires changed: [llength $changed_signal] ([join [lsort $changed_signal] {, }])"

# Records of the stage
set file [open $results/spare_groups.tsv w]
puts $file "# Spare groups of $design, written by flow/spare.tcl"
puts $file "group\tx_um\ty_um\tnearest_module\tregisters_in_reach\tclock_net\tclock_region\tclock_distance_um\tkeep_out\tcells"
foreach record $records entry $group_records {
  lassign $entry group gx gy placed
  set names [lmap cell $placed {format "spare_%d_%s_%d" $group [lindex $cell 0] [lindex $cell 1]}]
  puts $file [join [concat $record [list [join [lsort $names] ,]]] "\t"]
}
close $file
set file [open $results/spare_changes.txt w]
puts $file "# Changes of the spare stage against the start, written by flow/spare.tcl"
puts $file "fill_replaced [lsort $fill_gone]"
puts $file "fill_changed [lsort $fill_changed]"
puts $file "clock_nets_rerouted [lsort $changed_clock]"
puts $file "signal_nets_rerouted [lsort $changed_signal]"
close $file

# Time the result
time_extracted spare_final
report_timing_state "spare"
report_shares "spare"
report_clock_skew -digits 1

save_checkpoint final
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
puts "spare: done"
