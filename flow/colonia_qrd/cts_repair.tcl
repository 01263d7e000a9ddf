# Electrical, setup and hold repair against the built tree at both corners, in a session of its
# own, so that repair reads the tree as every later stage does.
source flow/common/open.tcl
source flow/common/tree.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

# The RTL ties scan_out low until the chains are stitched, and the stitch moves each port to its
# chain's own net, which leaves the tie cell and its buffers driving nothing. The hand-off removed
# them after routing, which left their M1 stubs (sign-off's three min-area markers on _26626_), so
# they go here, before any wire is drawn.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    set loads 0
    foreach iterm $iterms { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "cells removed that drove nothing: $removed"

# The clocks are propagated before the parasitics are estimated, because clock nets of an ideal
# clock get no wire parasitics, and repair would then see the clock tree without its wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_with_tree
puts "before repair:"
report_stage $block

# Hold is repaired with a margin over the SDC's, because flat timing reads a block's inner hold a
# few ps worse than the block alone.
# Sign-off's extraction of the routed top read slews up to 437 ps at SS where the limit is 320 and
# placement estimates had met it, so the electrical repair keeps a fifth in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair:"
report_stage $block
connect_supplies
write_db $::env(STAGE_OUTPUT)
