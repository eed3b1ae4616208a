# Routed repair hook of the layout tool (laypnr)
#
# flow/grade_eco.tcl calls routed_repair on an extracted, routed database.
# laypnr's repair_routed_timing repairs setup and hold on the extracted wires,
# routes the touched nets again and extracts, and takes back a round that
# makes timing worse. The setup moves are limited to MOVES (repair_timing
# -sequence); cells are not moved and the last steps of setup repair, which
# can change register clocks, are left out.
proc routed_repair {rounds setup_margin hold_margin moves} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -repair_args [list -sequence $moves -skip_last_gasp -skip_cell_moves]
}

# flow/route.tcl calls routed_stage_repair on the freshly routed database:
# setup and hold on the extracted wires, with every move of the repair.
proc routed_stage_repair {rounds setup_margin hold_margin} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
