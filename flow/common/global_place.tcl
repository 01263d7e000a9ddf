source flow/common/open.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

# global placement, then the chains by location
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
source flow/common/scan_stitch.tcl

connect_supplies
write_db $::env(STAGE_OUTPUT)
