# Fill and hand-off

source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
load_checkpoint routed
set_propagated_clock [all_clocks]

# Fill the rows
# Only fillers go in after routing: decap cells carry metal that can break
# spacing to the wires.
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# Count what the router left
detailed_route -check_only -output_drc $results/final_drc.rpt

# Extract and time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
report_setup "final"
report_hold "final"
report_clock_skew -digits 1
report_design_area

# Write the hand-off files
save_checkpoint final
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/final.v
