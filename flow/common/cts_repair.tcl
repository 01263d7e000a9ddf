# Electrical, setup and hold repair against the built tree at both corners, in a session of its
# own, so that repair reads the tree as every later stage does.
source flow/common/open.tcl
source flow/common/tree.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

estimate_parasitics -placement
constrain_with_tree
puts "before repair:"
report_stage $block

# Hold is repaired with a margin over the SDC's, because flat timing reads a block's inner hold a
# few ps worse than the block alone.
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair:"
report_stage $block
connect_supplies
write_db $::env(STAGE_OUTPUT)
