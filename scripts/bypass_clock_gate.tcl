# Layout copy with a clock gate bypassed

set layout $::env(LAYOUT)
set gate_name $::env(GATE)
set copy $::env(LAYOUT_OUT)

if {![file exists $layout]} {
  error "layout $layout not found"
}
read_db $layout
set block [ord::get_db_block]

# Find the gate and its clock nets
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  error "gate $gate_name not found in $layout"
}
set clock [[$gate findITerm CLK] getNet]
set gated [[$gate findITerm GCLK] getNet]
if {$clock eq "NULL" || $gated eq "NULL"} {
  error "$gate_name has an open clock pin"
}

# Move every load of the gate's output onto its clock input
set moved 0
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] eq $gate} {
    continue
  }
  $iterm disconnect
  $iterm connect $clock
  incr moved
}
if {$moved == 0} {
  error "$gate_name drives nothing"
}
write_db $copy
puts "bypass: $moved loads of $gate_name moved from [$gated getName] to [$clock getName] in $copy"
