# Views of the placed tile for the top's floorplan and placement: its abstract LEF, or its timing
# model at the one corner in CORNERS. Each corner is written in a session of its own, because with
# several corners loaded the fast model gets the slow clock-to-output.
source flow/common/open.tcl

# The clock port's driving cell would be counted into every arc of the model, and the top
# drives the pin with its own tree.
set_drive 0 [get_ports clk]
estimate_parasitics -placement
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
} else {
  write_timing_model -library_name qrd_tile_$::env(CORNERS) -cell_name qrd_tile $::env(STAGE_OUTPUT)
}
