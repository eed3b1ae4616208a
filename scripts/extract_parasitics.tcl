# Parasitic extraction of a routed level

set def $::env(LAYOUT_DEF)
set lefs $::env(LAYOUT_LEFS)
set rules $::env(EXTRACTION_RULES)
set spef $::env(SPEF_OUT)

# Check the inputs
foreach file [concat $def $lefs $rules] {
  if {![file exists $file]} {
    error "input $file not found"
  }
}

# Read the layout from its DEF
# The router's own database is of a newer schema than this reader takes, so the
# layout comes in through its DEF and the LEFs of every master it places.
puts "extract: reading $def"
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
puts "extract: [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Set the resistance of each cut layer
# The technology LEF gives the cuts no resistance, so the extractor would leave
# every via out. The values are the kit's via resistances in ohms, as its RC
# settings give them, with V9 taking the value of V8.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "the technology has no cut layer $name"
  }
  $layer setResistance $ohms
}

# Extract with the kit's rules
# The rules file holds one model, which serves every corner.
puts "extract: extracting with [file tail $rules]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write the parasitics
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics were written to $spef"
}
puts "extract: wrote $spef"
