# Layout copy with a clock gate planted

set layout $::env(LAYOUT)
set copy $::env(LAYOUT_OUT)
set gate_name $::env(GATE)
set clock_from $::env(CLOCK_FROM)
set flop_pattern $::env(FLOPS)
set enable_pattern $::env(ENABLE)
set flop_limit [expr {[info exists ::env(FLOP_LIMIT)] && $::env(FLOP_LIMIT) ne "" ? $::env(FLOP_LIMIT) : 0}]
set test_port [expr {[info exists ::env(TEST_PORT)] ? $::env(TEST_PORT) : "test_mode"}]
set gate_master [expr {[info exists ::env(GATE_MASTER)] ? $::env(GATE_MASTER) : "ICGx2_ASAP7_75t_R"}]
set clock_pin [expr {[info exists ::env(CLOCK_PIN)] ? $::env(CLOCK_PIN) : "CLK"}]

if {![file exists $layout]} {
  error "layout $layout not found"
}
read_db $layout
set block [ord::get_db_block]

# Match instances by their names without escapes
proc plain {inst} {
  string map {\\ {}} [$inst getName]
}

# Move a pin onto a net
# The flow keeps some nets and cells from its repair steps (the top's clock
# nets, test_mode and the SRAMs among them), and a kept object refuses the
# move, so lift that for the move alone.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  foreach kept [list $old $net [$iterm getInst]] {
    if {$kept ne "NULL"} {
      set was($kept) [$kept isDoNotTouch]
      $kept setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {kept value} [array get was] {
    $kept setDoNotTouch $value
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[plain $inst] drives no net"
}

# Find the clock net to tap, the driver's output or a port's net
set driver [$block findInst $clock_from]
if {$driver ne "NULL"} {
  set clock [output_net $driver]
} else {
  set port [$block findBTerm $clock_from]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$clock_from is neither an instance nor a connected port of $layout"
  }
  set clock [$port getNet]
}

# Find the flops or macros, the enable register and the test enable
if {[$block findInst $gate_name] ne "NULL"} {
  error "$gate_name already exists in $layout"
}
set flops {}
set enables {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [plain $inst]] && [$inst findITerm $clock_pin] ne "NULL"} {
    lappend flops [list [plain $inst] $inst]
  }
  if {[[$inst getMaster] isSequential] && [regexp $enable_pattern [plain $inst]]} {
    lappend enables [list [plain $inst] $inst]
  }
}
set flops [lmap pair [lsort -dictionary -index 0 $flops] {lindex $pair 1}]
set enable_reg [lindex [lsort -dictionary -index 0 $enables] 0 1]
if {$flop_limit > 0} {
  set flops [lrange $flops 0 [expr {$flop_limit - 1}]]
}
if {[llength $flops] == 0} {
  error "no instance with a $clock_pin pin matches $flop_pattern"
}
if {$enable_reg eq ""} {
  error "no register matches $enable_pattern"
}
set test_term [$block findBTerm $test_port]
if {$test_term eq "NULL" || [$test_term getNet] eq "NULL"} {
  error "port $test_port not found"
}
set master [[ord::get_db] findMaster $gate_master]
if {$master eq "NULL"} {
  error "cell $gate_master not found"
}

# Place the gate at the middle of its flops
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set gate [odb::dbInst_create $block $master $gate_name]
$gate setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
$gate setPlacementStatus PLACED

# Connect the gate and move the flops' clock pins to its output
regsub {\.[^.]*$} $gate_name {} wrapper
set gated [odb::dbNet_create $block $wrapper.gclk]
$gated setSigType CLOCK
move_pin [$gate findITerm CLK] $clock
move_pin [$gate findITerm ENA] [output_net $enable_reg]
move_pin [$gate findITerm SE] [$test_term getNet]
move_pin [$gate findITerm GCLK] $gated
foreach {pin_name net_name} {VDD VDD VSS VSS} {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    [$gate findITerm $pin_name] connect $net
  }
}
foreach flop $flops {
  move_pin [$flop findITerm $clock_pin] $gated
}

write_db $copy
puts "plant: $gate_name ($gate_master) on [$clock getName], enabled by [plain $enable_reg], clocks\
  [llength $flops] flops from [plain [lindex $flops 0]] in $copy"
