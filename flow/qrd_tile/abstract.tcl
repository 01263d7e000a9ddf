# Views of the placed tile for the top's floorplan and placement: its abstract LEF, or its timing
# model at the one corner in CORNERS. Each corner is written in a session of its own, because with
# several corners loaded the fast model gets the slow clock-to-output.
source flow/common/open.tcl

# The clock port's driving cell would be counted into every arc of the model, and the top
# drives the pin with its own tree.
set_drive 0 [get_ports clk]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
  exit
}

# The placed tile has no clock tree, and its clock gates then drive thousands of flops each
# (8.3 ns of clock tree delay in the model). A trial tree, built in this session only, gives the
# model an insertion delay like the routed tile's.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock clk
write_timing_model -library_name qrd_tile_$::env(CORNERS) -cell_name qrd_tile $::env(STAGE_OUTPUT)
