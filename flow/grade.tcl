# Speed grade settings of release 2.0
#
# The timing ECO on the routed release 1.1 top keeps the footprint: the setup
# moves are threshold-voltage swaps and sizing of the cells on late paths, with
# no new buffers there and nothing that moves a register's clock. Hold is
# repaired after the swaps, over the clocks of both modes.
set grade_rounds 4
set grade_setup_margin 50
set grade_hold_margin 5
set grade_moves {vt_swap size}
